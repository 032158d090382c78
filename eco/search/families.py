import ullapool_model as model
from gen_cases import random_report, random_weights, with_slot
from ullapool_model import Configuration, Report

# CANDIDATE FAMILIES
# Each draws the reports and the configuration of one solve, in the form of the generator, which
# holds the chosen ones


def repeated_layer(rng, carrier, first_slot):
    # Layer 1 repeats layer 0 at another weight with zero loading
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                           weights=random_weights(rng))
    reports = [random_report(rng, first_slot + slot, carrier) for slot in range(model.LAYERS)]
    reports[1] = with_slot(reports[0], first_slot + 1)
    return reports, config


def repeated_wide(rng, carrier, first_slot):
    reports = [random_report(rng, first_slot + slot, carrier) for slot in range(model.LAYERS)]
    reports[1] = with_slot(reports[0], first_slot + 1)
    weights = tuple(rng.randint(500, 65535) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                           loading=rng.choice((0, 0, 1, 4)), weights=weights)
    return reports, config


def two_pairs(rng, carrier, first_slot):
    reports = [random_report(rng, first_slot + slot, carrier) for slot in range(model.LAYERS)]
    order = rng.sample(range(model.LAYERS), 4)
    reports[order[1]] = with_slot(reports[order[0]], first_slot + order[1])
    reports[order[3]] = with_slot(reports[order[2]], first_slot + order[3])
    weights = tuple(rng.randint(500, 65535) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                           loading=rng.choice((0, 0, 1)), weights=weights)
    return reports, config


def copies(rng, carrier, first_slot):
    reports = [random_report(rng, first_slot + slot, carrier) for slot in range(model.LAYERS)]
    layers = rng.sample(range(model.LAYERS), rng.randint(2, model.LAYERS))
    for layer in layers[1:]:
        reports[layer] = with_slot(reports[layers[0]], first_slot + layer)
    weights = tuple(rng.randint(500, 65535) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                           loading=rng.choice((0, 0, 1)), weights=weights)
    return reports, config


def near_copies(rng, carrier, first_slot):
    # Copies of one layer with one or two fields drawn again
    reports = [random_report(rng, first_slot + slot, carrier) for slot in range(model.LAYERS)]
    layers = rng.sample(range(model.LAYERS), rng.randint(2, 5))
    base = reports[layers[0]]
    for layer in layers[1:]:
        fields = list(base.fields)
        for _ in range(rng.randint(1, 2)):
            fields[rng.randrange(len(fields))] = rng.randrange(16) << 3 | rng.randint(0, 7)
        reports[layer] = Report(**{**base.__dict__, "slot": first_slot + layer, "fields": fields})
    weights = tuple(rng.randint(500, 65535) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                           loading=rng.choice((0, 0, 1)), weights=weights)
    return reports, config


def mixed_ports(rng, carrier, first_slot):
    # About 60% of the layers on eight shared ports, the others on their own
    ports = rng.sample(range(model.PORTS), 8)
    reports = [random_report(rng, first_slot + slot, carrier, ref_amps=(0, 14),
                             ports=ports if rng.random() < 0.6 else None) for slot in range(model.LAYERS)]
    weights = tuple(rng.randint(1, 65535) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                           loading=rng.choice((0, 0, 1)), weights=weights)
    return reports, config


def shared_ports_strong(rng, carrier, first_slot):
    ports = rng.sample(range(model.PORTS), 8)
    reports = [random_report(rng, first_slot + slot, carrier, ports=ports) for slot in range(model.LAYERS)]
    weights = tuple(min(65535, int(2 ** rng.uniform(4, 16))) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                           loading=rng.choice((0, 0, 1)), weights=weights)
    return reports, config


def shared_ports(rng, carrier, first_slot):
    # Weak reports on the same eight ports at weights over a wide range
    ports = rng.sample(range(model.PORTS), 8)
    reports = [random_report(rng, first_slot + slot, carrier, m=rng.choice((1, 1, 2)), ref_amps=(8, 14),
                             ports=ports) for slot in range(model.LAYERS)]
    weights = tuple(min(65535, int(2 ** rng.uniform(8, 16))) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                           loading=rng.choice((0, 0, 1)), weights=weights)
    return reports, config


def shared_ports_flat(rng, carrier, first_slot):
    ports = rng.sample(range(model.PORTS), 8)
    reports = [random_report(rng, first_slot + slot, carrier, ports=ports) for slot in range(model.LAYERS)]
    weights = tuple(rng.randint(8192, 65535) for _ in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                           weights=weights)
    return reports, config


def active_layers(rng, carrier, first_slot):
    # Two to five layers at weights over a wide range, the others at 0, mostly on shared ports
    ports = rng.sample(range(model.PORTS), 8)
    reports = [random_report(rng, first_slot + slot, carrier, ref_amps=(0, 14),
                             ports=ports if rng.random() < 0.8 else None) for slot in range(model.LAYERS)]
    weights = [0] * model.LAYERS
    for layer in sorted(rng.sample(range(model.LAYERS), rng.randint(2, 5))):
        weights[layer] = min(65535, int(2 ** rng.uniform(6, 16)))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                           weights=tuple(weights))
    return reports, config


def rising_layers(rng, carrier, first_slot):
    # As active_layers, on shared ports, with the weights rising from layer to layer
    ports = rng.sample(range(model.PORTS), 8)
    reports = [random_report(rng, first_slot + slot, carrier, ref_amps=(0, 14), ports=ports)
               for slot in range(model.LAYERS)]
    active = sorted(rng.sample(range(model.LAYERS), rng.randint(2, 5)))
    levels = sorted(min(65535, int(2 ** rng.uniform(6, 16))) for _ in active)
    weights = [0] * model.LAYERS
    for layer, weight in zip(active, levels):
        weights[layer] = weight
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                           weights=tuple(weights))
    return reports, config


FAMILIES = (repeated_layer, repeated_wide, two_pairs, copies, near_copies, mixed_ports, shared_ports_strong,
            shared_ports, shared_ports_flat, active_layers, rising_layers)

# Families in which one layer repeats another exactly, so a pivot is a rounding residue
REPEATING = (repeated_layer, repeated_wide, two_pairs, copies)
