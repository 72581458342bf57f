"""Units of cells that synthesis left without a hierarchical name.

Synthesis keeps the unit's name on the flops and clock gates only. Every
other cell takes the unit that its neighbours on shared nets weigh most,
sweep by sweep, with each net's vote split among its members.
"""
from collections import Counter, defaultdict

# Nets of more than 64 cells (resets, scan enable, selects) say little about
# where a cell belongs, so they are left out of the vote
LARGEST_NET = 64


def vote(cells, nets, named, silent=(), rank=None, sweeps=30):
    """A unit for each of cells: named ones keep theirs, the rest are voted.

    nets lists the members of each net, silent names units that cast no vote
    (such as the clock tree, which reaches every unit), and rank orders the
    units when the votes tie. A cell that no vote reaches gets None.
    """
    unit = dict(named)
    nets_of = defaultdict(list)
    for net in nets:
        if 1 < len(net) <= LARGEST_NET:
            for member in net:
                nets_of[member].append(net)
    rank = rank or (lambda label: label)
    for _ in range(sweeps):
        votes = defaultdict(Counter)
        for name in cells:
            if name in named:
                continue
            for net in nets_of[name]:
                for other in net:
                    label = unit.get(other)
                    if other != name and label and label not in silent:
                        votes[name][label] += 1.0 / (len(net) - 1)
        changed = 0
        for name, counter in votes.items():
            best = min(counter.items(), key=lambda item: (-round(item[1], 9), rank(item[0])))[0]
            if unit.get(name) != best:
                unit[name] = best
                changed += 1
        if not changed:
            break
    return {name: unit.get(name) for name in cells}
