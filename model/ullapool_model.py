from dataclasses import dataclass, field

SLOTS = 32
PORTS = 32
LAYERS = 8
SEGMENT_BYTES = 24
MAX_SUBBANDS = 38
BLOCK_BEATS = 64

FLAG_FRAMING = 0x01
FLAG_FORMAT = 0x02
FLAG_LOCKED = 0x04
FLAG_SOLVE = 0x08
FLAG_PIVOT = 0x10

TYPE_REPORT = 0
TYPE_SOLVE = 1

# Release after a reset, in edges of the domain's clock counted from the rise
# of its reset pin. A fall clears the synchronizer at once, so a pulse that
# holds no clock edge still resets the whole domain.
PORT_RUN_EDGE = 4                    # rpt_in_ready is high after this edge
RING_RUN_EDGE = 3                    # the ring takes ring_in_* from this edge
SCAN_RUN_EDGE = 1                    # either domain in scan mode, where a pulse between edges does nothing


# NARROWING

def rhe(x, s):
    if s <= 0:
        return x << -s
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def usat(x, bits):
    return min(max(x, 0), (1 << bits) - 1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cnarrow(a, shift, bits):
    return (sat(rhe(a[0], shift), bits), sat(rhe(a[1], shift), bits))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


# TABLES

REF = [1024, 861, 724, 609, 512, 431, 362, 304, 256, 215, 181, 152, 128, 108, 91, 0]
DIFF = [1024, 724, 512, 362, 256, 181, 128, 91]
QUARTER16 = [1024, 946, 724, 392, 0]
QUARTER64 = [16384, 16305, 16069, 15679, 15137, 14449, 13623, 12665, 11585,
             10394, 9102, 7723, 6270, 4756, 3196, 1606, 0]


def quarter_symmetric(quarter, period):
    q = period // 4
    table = []
    for t in range(period):
        if t <= q:
            table.append(quarter[t])
        elif t <= 2 * q:
            table.append(-quarter[2 * q - t])
        elif t <= 3 * q:
            table.append(-quarter[t - 2 * q])
        else:
            table.append(quarter[period - t])
    return table


C16 = quarter_symmetric(QUARTER16, 16)
S16 = [C16[(k - 4) % 16] for k in range(16)]
COS64 = quarter_symmetric(QUARTER64, 64)


def seed_entry(idx):
    # 16384 / (1 + (idx + 0.5) / 512) is 2^24 / (1025 + 2 idx), which is never a tie
    denominator = 1025 + 2 * idx
    return ((1 << 25) + denominator) // (2 * denominator)


SEED = [seed_entry(idx) for idx in range(512)]


# CONFIGURATION

@dataclass(frozen=True)
class Configuration:
    carrier: int = 0
    f0: int = 0
    step: int = 0
    loading: int = 0
    weights: tuple = (16384,) * LAYERS

    def segment(self, check=0xA5):
        data = [0] * SEGMENT_BYTES
        data[0] = check
        data[1] = self.carrier & 7
        data[2] = self.f0 & 63
        data[3] = self.step & 3
        data[4] = self.loading & 0xFF
        data[5] = (self.loading >> 8) & 0xFF
        for layer, weight in enumerate(self.weights):
            data[6 + 2 * layer] = weight & 0xFF
            data[7 + 2 * layer] = (weight >> 8) & 0xFF
        return data


def parse_segment(segment):
    weights = tuple(segment[6 + 2 * l] | segment[7 + 2 * l] << 8 for l in range(LAYERS))
    return Configuration(carrier=segment[1] & 7, f0=segment[2] & 63, step=segment[3] & 3,
                         loading=segment[4] | segment[5] << 8, weights=weights)


# MESSAGES

def report_beat_count(m):
    return 1 + (8 * m + 8) // 9


@dataclass
class Report:
    carrier: int
    slot: int
    m: int
    window: int
    sci: int
    ref_amp: int
    bitmap: int
    fields: list                     # 8M fields of 7 bits, (phase << 3) | diff_amp
    beats_field: int = None          # header beats field, derived when None
    kind: int = TYPE_REPORT

    def beats(self):
        count = report_beat_count(self.m)
        beats_field = count if self.beats_field is None else self.beats_field
        header = (self.kind & 3) | (self.carrier & 7) << 2 | (self.slot & 31) << 5
        header |= (beats_field & 7) << 10 | ((self.m - 1) & 3) << 13 | (self.window & 63) << 15
        header |= (self.sci & 31) << 21 | (self.ref_amp & 15) << 26 | (self.bitmap & 0xFFFFFFFF) << 32
        words = [header]
        for b in range(1, count):
            word = 0
            for position in range(9):
                k = 9 * (b - 1) + position
                if k < len(self.fields):
                    word |= (self.fields[k] & 0x7F) << (7 * position)
            words.append(word)
        return words


def solve_word(carrier, count, slots):
    word = TYPE_SOLVE | (carrier & 7) << 2 | (count & 63) << 5
    for layer, slot in enumerate(slots):
        word |= (slot & 31) << (11 + 5 * layer)
    return word


# COEFFICIENTS

def amplitude(ref_amp, diff_amp):
    return rhe(REF[ref_amp] * DIFF[diff_amp], 10)


def coefficient(ref_amp, diff_amp, phase):
    amp = amplitude(ref_amp, diff_amp)
    return (sat(rhe(amp * C16[phase], 10), 12), sat(rhe(amp * S16[phase], 10), 12))


@dataclass
class SlotContents:
    m: int
    window: int
    ports: list                      # global port of each local port, ascending
    coefficients: list               # [local port][basis] complex


def unpack_report(words):
    header = words[0]
    m = ((header >> 13) & 3) + 1
    window = (header >> 15) & 63
    sci = (header >> 21) & 31
    ref_amp = (header >> 26) & 15
    bitmap = header >> 32
    ports = [p for p in range(PORTS) if bitmap >> p & 1]
    coefficients = [[None] * m for _ in range(8)]
    for k in range(8 * m):
        word = words[1 + k // 9]
        fld = (word >> (7 * (k % 9))) & 0x7F
        if k == sci:
            value = (1024, 0)
        else:
            value = coefficient(ref_amp, fld & 7, fld >> 3)
        coefficients[k // m][k % m] = value
    return SlotContents(m=m, window=window, ports=ports, coefficients=coefficients)


# IDFT

def subband_frequency(config, s):
    return (config.f0 + s * (config.step + 1)) % 64


def twiddle(f, d):
    t = (f * d) % 64
    return (COS64[t], -COS64[(t - 16) % 64])


def rebuild_channel(contents, weight, f):
    channel = [(0, 0)] * PORTS
    for p, port in enumerate(contents.ports):
        total = (0, 0)
        for m in range(contents.m):
            w = twiddle(f, (contents.window + m) % 64)
            term = cmul(contents.coefficients[p][m], w)
            total = (total[0] + term[0], total[1] + term[1])
        channel[port] = cnarrow(cscale(total, weight), 26, 16)
    return channel


# GRAM

def gram(channels, loading):
    a = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i + 1):
            acc = (0, 0)
            for port in range(PORTS):
                term = cmul(channels[i][port], conj(channels[j][port]))
                acc = csat((acc[0] + term[0], acc[1] + term[1]), 40)
            if i == j:
                a[i][j] = (sat(rhe(acc[0], 4) + loading * 256, 32), 0)
            else:
                a[i][j] = cnarrow(acc, 4, 32)
    return a


# RECIPROCAL

def reciprocal(d):
    n = d.bit_length() - 1
    if n <= 15:
        mantissa = d << (15 - n)
    else:
        mantissa = min(rhe(d, n - 15), 65535)
    seed = SEED[(mantissa >> 6) % 512]
    t = rhe(mantissa * seed, 15)
    e = 32768 - t
    r = min(rhe(seed * e, 14), 16384)
    return n, r


# LDL^H FACTORIZATION

@dataclass
class Factors:
    l: list
    d: list
    n: list
    r: list
    pivots: list = field(default_factory=list)   # (column, unclamped pivot)


def factorize(a):
    l = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    e = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    d = [0] * LAYERS
    n = [0] * LAYERS
    r = [0] * LAYERS
    pivots = []
    for j in range(LAYERS):
        s = [None] * LAYERS
        for i in range(j, LAYERS):
            acc = cscale(a[i][j], 1 << 12)
            for k in range(j):
                acc = csub(acc, cmul(e[i][k], conj(l[j][k])))
            s[i] = cnarrow(acc, 12, 32)
        pivot = s[j][0]
        if pivot < 1:
            pivots.append((j, pivot))
            pivot = 1
        d[j] = pivot
        n[j], r[j] = reciprocal(pivot)
        for i in range(j + 1, LAYERS):
            e[i][j] = s[i]
            l[i][j] = cnarrow(cscale(s[i], r[j]), n[j] + 2, 16)
    return Factors(l=l, d=d, n=n, r=r, pivots=pivots)


# SUBSTITUTION

def substitute(factors, h):
    l = factors.l
    z = [None] * LAYERS
    for i in range(LAYERS):
        acc = cscale(h[i], 1 << 16)
        for k in range(i):
            acc = csat(csub(acc, cmul(l[i][k], z[k])), 40)
        z[i] = cnarrow(acc, 12, 24)

    u = [cnarrow(cscale(z[i], factors.r[i]), factors.n[i] - 6, 24) for i in range(LAYERS)]

    y = [None] * LAYERS
    for i in reversed(range(LAYERS)):
        acc = cscale(u[i], 1 << 12)
        for k in range(LAYERS - 1, i, -1):
            acc = csat(csub(acc, cmul(conj(l[k][i]), y[k])), 40)
        y[i] = cnarrow(acc, 12, 24)
    return y


# ROW AND BLOCK EXPONENTS

def redundant_sign_bits(v):
    return 23 - (v if v >= 0 else ~v).bit_length()


def row_exponent(row):
    parts = [part for value in row for part in value]
    return min(15, min(redundant_sign_bits(part) for part in parts))


def stage_row(row, e_row):
    return [cnarrow(value, 8 - e_row, 16) for value in row]


def block_exponent(row_exponents):
    return min(row_exponents)


def align_row(staged, e_row, e_blk):
    return [cnarrow(value, e_row - e_blk, 16) for value in staged]


# OUTPUT BEATS

def output_beats(out_rows):
    beats = []
    for b in range(BLOCK_BEATS):
        row = out_rows[b // 2]
        data = 0
        for k in range(4):
            value = row[4 * (b % 2) + k]
            data |= ((value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16) << (32 * k)
        beats.append(data)
    return beats


# SUBBAND

@dataclass
class Block:
    tag: int
    subband: int
    exponent: int
    beats: list
    row_exponents: list
    pivots: list
    rows: list                       # y before narrowing, Q7.16
    out_rows: list
    channels: list
    config: Configuration
    slots: tuple
    contents: list
    last_of_solve: bool = False


def solve_subband(contents, config, s):
    f = subband_frequency(config, s)
    channels = [rebuild_channel(contents[i], config.weights[i], f) for i in range(LAYERS)]
    a = gram(channels, config.loading)
    factors = factorize(a)
    rows = [substitute(factors, [channels[i][port] for i in range(LAYERS)]) for port in range(PORTS)]
    exponents = [row_exponent(row) for row in rows]
    staged = [stage_row(row, e) for row, e in zip(rows, exponents)]
    e_blk = block_exponent(exponents)
    out_rows = [align_row(row, e, e_blk) for row, e in zip(staged, exponents)]
    return e_blk, exponents, factors.pivots, rows, out_rows, channels


# DEVICE

@dataclass
class Solve:
    tag: int
    count: int
    slots: tuple
    contents: list = None
    config: Configuration = None


@dataclass
class OpenMessage:
    acting: bool
    expected: int                    # beats, None for types 2 and 3
    count: int = 1
    discarded: bool = False
    slot: int = None
    words: list = field(default_factory=list)


class Ullapool:
    """Event model: stream beats and ring cycles in, precoder blocks out.

    Timing is outside the model. The caller says when the IDFT is done with
    its solve (idft_done), how many blocks the sink has taken (deliver) and
    how many cycles it has held off the precoder stream (hold_output).
    """

    def __init__(self, lanes=3):
        self.lanes = lanes

        # ring
        self.segment = [0] * SEGMENT_BYTES
        self.hold = None
        self.check = False
        self.ring_quiet = 0          # edges after a ring reset that still ignore ring_in
        self.scan_mode = False

        # core
        self.shadow = None
        self.contents = [None] * SLOTS
        self.valid = [False] * SLOTS
        self.flags = 0
        self.message = None
        self.after_reset = True
        self.queue = []
        self.running = None
        self.pending = []            # blocks of started solves, not yet delivered
        self.solves_done = 0
        self.output_wait = 0         # output wait cycles since the last snapshot
        self.next_tag = 1

        # all blocks in stream order, including those a core reset drops
        self.expected = []

    # RING

    def ring_edge(self):
        if self.ring_quiet:
            self.ring_quiet -= 1
            return False
        return True

    def ring_idle(self, cycles):
        self.ring_quiet = max(0, self.ring_quiet - cycles)

    def ring_byte(self, value):
        if not self.ring_edge():
            return None
        leaving = self.segment[-1]
        self.segment = [value & 0xFF] + self.segment[:-1]
        return leaving

    def ring_load(self):
        if not self.ring_edge():
            return
        if self.segment[0] != 0xA5:
            self.check = True
            return
        self.hold = parse_segment(self.segment)
        self.transfer()

    def transfer(self):
        self.shadow = self.hold

    def ring_capture(self):
        # A capture in reset leaves the segment to be shifted out as it is
        if not self.ring_edge():
            return list(self.segment)
        status = self.status()
        self.segment = list(status)
        self.flags = 0
        self.check = False
        self.output_wait = 0
        return status

    def ring_reset(self):
        self.segment = [0] * SEGMENT_BYTES
        self.hold = None
        self.check = False
        self.ring_quiet = (SCAN_RUN_EDGE if self.scan_mode else RING_RUN_EDGE) - 1

    def status(self):
        status = [0] * SEGMENT_BYTES
        status[0] = 0x5A
        status[1] = self.flags
        status[2] = int(self.check) | int(self.shadow is not None) << 1
        status[3] = self.solves_done & 0xFF
        status[4] = (self.solves_done >> 8) & 0xFF
        status[5] = len(self.queue) | int(self.running is not None) << 2
        status[6] = 0
        status[7] = 0
        status[8] = self.lanes
        status[9] = self.output_wait & 0xFF
        status[10] = self.output_wait >> 8
        return status

    # CORE RESET

    def core_reset(self, pulse=False):
        if pulse and self.scan_mode:
            return
        self.shadow = None
        self.contents = [None] * SLOTS
        self.valid = [False] * SLOTS
        self.flags = 0
        self.message = None
        self.after_reset = True
        self.queue = []
        self.running = None
        self.pending = []
        self.solves_done = 0
        self.output_wait = 0
        if self.hold is not None:
            self.transfer()

    # REPORT STREAM

    def acts_on(self, carrier):
        return self.shadow is not None and carrier == self.shadow.carrier

    def raise_flag(self, flag):
        self.flags |= flag

    def locked_slots(self):
        locked = set()
        for solve in self.queue + ([self.running] if self.running else []):
            locked.update(solve.slots)
        return locked

    def beat(self, first, last, data):
        if first:
            self.after_reset = False
            if self.message is not None and self.message.acting:
                self.raise_flag(FLAG_FRAMING)
            self.message = None
            self.header(data)
        elif self.message is None:
            if not self.after_reset and self.shadow is not None:
                self.raise_flag(FLAG_FRAMING)
            return
        else:
            self.message.count += 1
            self.message.words.append(data)

        message = self.message
        expected = message.expected
        if last:
            self.message = None
            if expected is not None and message.count != expected:
                if message.acting:
                    self.raise_flag(FLAG_FRAMING)
            elif message.acting and not message.discarded:
                self.complete(message)
        elif expected is not None and message.count >= expected:
            # The count is reached without last, so the message is cut here
            self.message = None
            if message.acting:
                self.raise_flag(FLAG_FRAMING)

    def header(self, data):
        kind = data & 3
        carrier = (data >> 2) & 7
        acting = self.acts_on(carrier)
        if kind == TYPE_SOLVE:
            self.message = OpenMessage(acting=acting, expected=1, words=[data])
            return
        if kind != TYPE_REPORT:
            self.message = OpenMessage(acting=acting, expected=None, discarded=True)
            if acting:
                self.raise_flag(FLAG_FORMAT)
            return

        beats_field = (data >> 10) & 7
        m = ((data >> 13) & 3) + 1
        sci = (data >> 21) & 31
        slot = (data >> 5) & 31
        bitmap = data >> 32
        message = OpenMessage(acting=acting, expected=beats_field, slot=slot, words=[data])
        self.message = message
        if not acting:
            return
        if beats_field != report_beat_count(m) or bin(bitmap).count("1") != 8 or sci >= 8 * m:
            message.discarded = True
            self.raise_flag(FLAG_FORMAT)
        elif slot in self.locked_slots():
            message.discarded = True
            self.raise_flag(FLAG_LOCKED)
        else:
            self.valid[slot] = False

    def complete(self, message):
        if message.expected == 1 and (message.words[0] & 3) == TYPE_SOLVE:
            self.solve_command(message.words[0])
            return
        self.contents[message.slot] = unpack_report(message.words)
        self.valid[message.slot] = True

    def solve_command(self, data):
        count = (data >> 5) & 63
        slots = tuple((data >> (11 + 5 * l)) & 31 for l in range(LAYERS))
        if not 1 <= count <= MAX_SUBBANDS or len(set(slots)) != LAYERS:
            self.raise_flag(FLAG_SOLVE)
            return
        if not all(self.valid[s] for s in slots):
            self.raise_flag(FLAG_SOLVE)
            return
        solve = Solve(tag=self.next_tag, count=count, slots=slots)
        self.next_tag += 1
        self.queue.append(solve)
        if self.running is None:
            self.start_solve()

    # SOLVES

    def start_solve(self):
        solve = self.queue.pop(0)
        solve.contents = [self.contents[s] for s in solve.slots]
        solve.config = self.shadow
        self.running = solve
        for s in range(solve.count):
            e_blk, exponents, pivots, rows, out_rows, channels = solve_subband(solve.contents, solve.config, s)
            block = Block(tag=solve.tag, subband=s, exponent=e_blk, beats=output_beats(out_rows),
                          row_exponents=exponents, pivots=pivots, rows=rows, out_rows=out_rows,
                          channels=channels, config=solve.config, slots=solve.slots,
                          contents=solve.contents,
                          last_of_solve=s == solve.count - 1)
            self.pending.append(block)
            self.expected.append(block)

    def hold_output(self, cycles):
        self.output_wait = min(self.output_wait + cycles, 0xFFFF)

    def idft_done(self):
        self.running = None
        if self.queue:
            self.start_solve()

    def deliver(self, blocks):
        for _ in range(blocks):
            block = self.pending.pop(0)
            if block.pivots:
                self.raise_flag(FLAG_PIVOT)
            if block.last_of_solve:
                self.solves_done = (self.solves_done + 1) & 0xFFFF
