import gen_cases

# The solves of the pivot phase in the order the generator draws them: the parts that saturate as
# (value, layer, part), the rows that show them and the columns whose pivot takes the floor
PHASE = (
    ("clean", (), (), ()),
    ("u real", (("u", 1, 0),), (6,), (1,)),
    ("z real", (("z", 4, 0),), (2,), ()),
    ("z imaginary", (("z", 4, 1),), (2,), ()),
    ("y real", (("y", 4, 0),), (4, 10, 14, 23), ()),
    ("y imaginary", (("y", 4, 1),), (19,), ()),
    ("u imaginary", (("u", 1, 1),), (21, 27), (1,)),
    ("lowest", (), (), (1, 2, 3, 4, 5, 6, 7)),
)


def phase_solves():
    # Every solve of the phase comes from search or forward_clip, so both are wrapped while it runs
    drawn = []
    originals = gen_cases.search, gen_cases.forward_clip

    def recorded(function):
        def wrapper(*args, **kwargs):
            found = function(*args, **kwargs)
            drawn.append(found)
            return found
        return wrapper

    gen_cases.search, gen_cases.forward_clip = map(recorded, originals)
    try:
        case = gen_cases.RUNS["pivot"](2)
        drawn.clear()
        gen_cases.PHASES["pivot"](case)
    finally:
        gen_cases.search, gen_cases.forward_clip = originals
    return drawn


def clip_summary(reports, config):
    result = gen_cases.subbands(reports, config, 1)[0]
    clips = result[6]
    parts = tuple(sorted({(name, layer, part) for _, name, layer, part in clips}))
    rows = tuple(sorted({port for port, _, _, _ in clips}))
    floor = tuple(column for column, _ in result[2])
    return parts, rows, floor


def check_phase(names):
    # Returns the number of solves that differ from the table above
    assert names <= {row[0] for row in PHASE}, names
    drawn = phase_solves()
    if len(drawn) != len(PHASE):
        print(f"pivot phase: {len(drawn)} solves drawn, {len(PHASE)} expected")
        return len(PHASE)
    failures = 0
    print(f"{'solve':<14} {'saturating':<16} {'rows':<16} {'floor':<8} {'weights':<16} result")
    for (name, parts, rows, floor), (reports, config) in zip(PHASE, drawn):
        if name not in names:
            continue
        found = clip_summary(reports, config)
        active = [weight for weight in config.weights if weight]
        good = found == (parts, rows, floor)
        failures += not good
        saturating = " ".join(f"{value}_{layer}{'ri'[part]}" for value, layer, part in found[0]) or "-"
        print(f"{name:<14} {saturating:<16} {' '.join(map(str, found[1])) or '-':<16} "
              f"{' '.join(map(str, found[2])) or '-':<8} {f'{min(active)}-{max(active)}':<16} "
              f"{'as expected' if good else 'DIFFERS'}")
    return failures
