"""Release 1.4 change in the metal layers: the clipped flag and the layout revision byte.

Taps are nets of the 1.3 layout, found by their function. Each is defined here on the registers
and ports of the 1.3 netlist, and the ECO maps the groups below onto spare cells near their
anchors. Expressions use the tap names, flop outputs (NAME.QN) and the revision bits.
"""

LANES = 2
VECTORS = 4096
REVISION = 0x14

LANE = "u_matrix_array.g_lane[{lane}].u_lane."
BOUND = 1 << 23


# STIMULUS
# The narrowing inputs are drawn near the saturation bounds as well as across their range. For the
# tap search both accumulator rows hold the same value, so that a tap found does not depend on the
# row select; the plan's own check draws them apart.
def draw(rng, width, scale):
    roll = rng.random()
    if roll < 0.3:
        value = rng.randrange(-BOUND * scale, BOUND * scale)
    elif roll < 0.45:
        value = rng.randrange(-(1 << (width - 1)), 1 << (width - 1))
    else:
        value = rng.choice([BOUND * scale, -BOUND * scale]) + rng.randrange(-2 * scale, 2 * scale)
    return value & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def stimulus(rng, vectors, apart=False):
    """Register bits with drawn values, as bit vectors, and the drawn values themselves."""
    states = {}
    drawn = {}

    def place(register, values, width):
        for bit in range(width):
            vector = 0
            for index, value in enumerate(values):
                vector |= (value >> bit & 1) << index
            states[f"{register}[{bit}]"] = vector

    for lane in range(LANES):
        prefix = LANE.format(lane=lane)
        for part in ("real", "imag"):
            rows = []
            for row in (0, 1):
                values = [draw(rng, 40, 1 << 12) for _ in range(vectors)] if apart or not rows else rows[0]
                rows.append(values)
                place(f"{prefix}sum_{part}[{row}]", values, 40)
            drawn[(lane, part)] = rows
        for part in (0, 1):
            values = [draw(rng, 46, 1) for _ in range(vectors)]
            drawn[(lane, "quotient", part)] = values
            place(f"{prefix}shift_quotient[{part}]", values, 46)
    return states, drawn


# TAPS
def vector(test, count):
    result = 0
    for index in range(count):
        if test(index):
            result |= 1 << index
    return result


def rounded24(value):
    value = signed(value, 40)
    up = (value >> 11 & 1) and ((value & 0x7FF) or (value >> 12 & 1))
    return (value >> 12) + (1 if up else 0)


def taps(state, drawn, vectors):
    """Each tap's function as a bit vector. state(name) gives a register bit or a port."""
    mask = (1 << vectors) - 1
    found = {}
    for lane in range(LANES):
        prefix = LANE.format(lane=lane)
        row = state(f"{prefix}narrow_op[9]")
        for part in ("real", "imag"):
            rows = drawn[(lane, part)]
            values = [rounded24(rows[row >> index & 1][index]) for index in range(vectors)]
            found[f"lane{lane}_{part}_high"] = vector(lambda k: values[k] > BOUND - 1, vectors)
            found[f"lane{lane}_{part}_low"] = vector(lambda k: values[k] < -BOUND, vectors)
        for part in (0, 1):
            quotients = [signed(value, 46) for value in drawn[(lane, "quotient", part)]]
            found[f"lane{lane}_u{part}_high"] = vector(lambda k: quotients[k] >= BOUND - 1, vectors)
            found[f"lane{lane}_u{part}_low"] = vector(lambda k: quotients[k] < -BOUND, vectors)
        valid = state(f"{prefix}narrow_op[12]")
        mode = state(f"{prefix}narrow_op[10]")
        last = state(f"{prefix}narrow_op[5]")
        found[f"lane{lane}_narrow_write"] = valid & last & mode
        found[f"lane{lane}_scale_write"] = state(f"{prefix}shift_valid")

    # The core and ring resets as the reset selects give them, scan bypass included
    scan_mode = state("scan_mode")
    found["core_reset_n"] = (scan_mode & state("rst_n")) | (~scan_mode & state("u_core_reset.second_stage") & mask)
    ring_reset_n = (scan_mode & state("ring_rst_n")) | (~scan_mode & state("u_ring_reset.second_stage") & mask)
    found["ring_reset_n"] = ring_reset_n

    core = "u_config_core."
    found["snapshot"] = state(f"{core}u_sync_capture_request.sync_out") & ~state(f"{core}capture_acknowledge") & mask

    ring = "u_ring."
    request = state(f"{ring}capture_request")
    acknowledge = state(f"{ring}u_sync_capture_acknowledge.sync_out")
    count = [state(f"{ring}capture_count[{bit}]") for bit in range(3)]
    answer = request & acknowledge
    expired = request & ~acknowledge & ~count[0] & count[1] & count[2] & mask
    found["ring_answer"] = ring_reset_n & answer
    found["ring_keep"] = ring_reset_n & ~(answer | expired) & mask
    return found


# LOGIC
# One group a place. Each output is a flop's D pin: a spare flop of the group (NAME) or a pin of a
# layout flop, whose old net then feeds the expression as OLD.
FLOPS = {
    "lane0_clipped": ("clk", "u_matrix_array.g_lane[0].u_lane.clipped"),
    "lane1_clipped": ("clk", "u_matrix_array.g_lane[1].u_lane.clipped"),
    "sticky_clipped": ("clk", "u_config_core.sticky_clipped"),
    "status_clipped": ("clk", "u_config_core.status_clipped"),
}


def lane_event(lane):
    narrow = " | ".join(f"lane{lane}_{part}_{side}" for part in ("real", "imag") for side in ("high", "low"))
    scale = " | ".join(f"lane{lane}_u{part}_{side}" for part in (0, 1) for side in ("high", "low"))
    return f"core_reset_n & (lane{lane}_narrow_write & ({narrow}) | lane{lane}_scale_write & ({scale}))"


GROUPS = {
    "lane0": {"lane0_clipped": lane_event(0)},
    "lane1": {"lane1_clipped": lane_event(1)},
    "core": {
        "sticky_clipped": "core_reset_n & (~lane0_clipped.QN | ~lane1_clipped.QN"
                          " | ~snapshot & ~sticky_clipped.QN)",
        "status_clipped": "snapshot & ~sticky_clipped.QN | ~snapshot & ~status_clipped.QN",
    },
    "ring": {
        "u_ring.segment[13]$_SDFF_PP0_/D": "OLD | ring_answer & ~status_clipped.QN",
        **{f"u_ring.segment[{88 + bit}]$_SDFF_PP0_/D": f"OLD | ~ring_keep & ring_reset_n & REVISION{bit}"
           for bit in range(8)},
    },
}

# Revision bits come from the tie cells of the island that holds their gate
TIES = {f"REVISION{bit}": REVISION >> bit & 1 for bit in range(8)}

# The ring's outputs are mapped here, so that each revision bit is one input on a tie net: the
# island's tie-low, or an inverter of it for a 1. Each bit is an AOI22 and an inverter, since an
# island has two AOI22s and one AO22. Two copies of the load select drive four bits each, to hold
# the slew limit.
INVERTER = "INVx2_ASAP7_75t_R|INVx1_ASAP7_75t_R"


def revision_gates(bit):
    flop = f"u_ring.segment[{88 + bit}]$_SDFF_PP0_/D"
    return [("AOI22x1_ASAP7_75t_R", {"A1": f"OLD:{flop}", "A2": "SAME:A1", "B1": f"@replace{bit // 4}",
                                     "B2": f"REVISION{bit}", "Y": f"@revision{bit}_n"}),
            (INVERTER, {"A": f"@revision{bit}_n", "Y": flop})]


CELLS = {
    "ring": [
        ("NOR2x1_ASAP7_75t_R", {"A": "ring_keep", "B": "~ring_reset_n", "Y": "@replace0"}),
        ("NOR2x1_ASAP7_75t_R", {"A": "ring_keep", "B": "~ring_reset_n", "Y": "@replace1"}),
        ("NOR2x1_ASAP7_75t_R", {"A": "~ring_answer", "B": "status_clipped.QN", "Y": "@clipped"}),
        ("AO22x1_ASAP7_75t_R", {"A1": "OLD:u_ring.segment[13]$_SDFF_PP0_/D", "A2": "SAME:A1",
                                "B1": "@clipped", "B2": "SAME:B1", "Y": "u_ring.segment[13]$_SDFF_PP0_/D"}),
        *[gate for bit in range(8) for gate in revision_gates(bit)],
    ],
}
