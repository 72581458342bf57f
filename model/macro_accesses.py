#!/usr/bin/env python3
"""Reads and writes of each SRAM macro per MB, as the specification's passes make them and the fills land."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as cases  # noqa: E402
import tavistock_model as model  # noqa: E402

ROWS_PER_PASS = 19
SOURCE_WORDS = 32
WINDOW_ROWS = 32
COLUMN_BEATS = 2 * WINDOW_ROWS
MB_CYCLES = 3 * 2 * ROWS_PER_PASS
ANCHOR_WORD_CYCLES = 3

WINDOW_MACROS = [f"u_{side}win_p{pol}_{bank}" for side in "fb" for pol in (0, 1) for bank in ("even", "odd")]
MACROS = WINDOW_MACROS + ["u_anchor_0", "u_anchor_1", "u_src"]

# Commands that leave the block's state alone
PASSIVE = {cases.OP_RATE, cases.OP_READY, cases.OP_WAITRES, cases.OP_WAIT, cases.OP_WAITNS, cases.OP_REGRD,
           cases.OP_POLL, cases.OP_RESLIMIT}


def row_reads(k, width_mb, vx):
    """Reads of the even and of the odd bank for one reference row of a pass."""
    left = 16 * k + (vx >> 2) - 1
    words = range(left >> 3, ((left + 18) >> 3) + 1)
    on_picture = [word for word in words if 0 <= word < 2 * width_mb]
    if not on_picture:
        # Every needed word lies off one side, and the picture's edge word is read in their place
        on_picture = [0] if words[-1] < 0 else [2 * width_mb - 1]
    odd = sum(word & 1 for word in on_picture)
    return len(on_picture) - odd, odd


def mb_reads(desc_word, anchor_word, params, k, width_mb, pair):
    """{macro: [reads, writes]} of one MB's own reads, with no writes."""
    desc = model.decode_descriptor(desc_word)
    field_pol = params.field_pol
    counts = {name: [0, 0] for name in MACROS}

    # Three passes, each reading one polarity in both directions
    passes = []
    for pol in (0, 1):
        offset = model.pol_offset(field_pol, pol)
        passes.append((pol, [model.clamp_vector(*desc[name][pol], offset)[0] for name in ("F", "B")]))

    # An invalid direct candidate is still read, at its vector clamped to the reach
    direct = model.direct_vectors(anchor_word, field_pol, params.bfraction)
    passes.append((direct["pol"], [model.clip(direct[name][0], model.VX_MIN, model.VX_MAX)
                                   for name in ("forward", "backward")]))

    for pol, vectors in passes:
        for side, vx in zip("fb", vectors):
            even, odd = row_reads(k, width_mb, vx)
            counts[f"u_{side}win_p{pol}_even"][0] += ROWS_PER_PASS * even
            counts[f"u_{side}win_p{pol}_odd"][0] += ROWS_PER_PASS * odd
    counts["u_src"][0] += len(passes) * SOURCE_WORDS
    counts[f"u_anchor_{pair % 2}"][0] += 1
    return counts


class Walk:
    """MB positions in stream order, each advanced with the geometry of its own MB."""

    def __init__(self, block):
        self.block = block
        self.k = self.r = self.pair = self.rows_in_pair = self.place = 0

    def step(self):
        """(k, pair, place in the pair) of the next MB."""
        # A pair of rows ends after two rows, or after one at the end of a field
        if self.k == 0:
            if self.rows_in_pair == 2 or (self.r == 0 and self.rows_in_pair == 1):
                self.pair += 1
                self.rows_in_pair = 0
                self.place = 0
            self.rows_in_pair += 1
        position = (self.k, self.pair, self.place)
        self.place += 1
        self.k += 1
        if self.k == self.block.width_mb:
            self.k = 0
            self.r = (self.r + 1) % self.block.height_mb
        return position


def read_hex(path, depth):
    """Words of one of the bench's data files, checked by its trailer."""
    words = {}
    address = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            words[address] = int(line, 16)
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'") from None
        address += 1
    trailer = words.get(depth - 1, 0)
    if trailer >> 32 != cases.TRAILER_MARK or not 0 <= trailer & 0xFFFFFFFF < depth:
        raise ValueError(f"{path}: no trailer in word {depth - 1}")
    count = trailer & 0xFFFFFFFF
    missing = [index for index in range(count) if index not in words]
    if missing:
        raise ValueError(f"{path}: word {missing[0]} of {count} is missing")
    return [words[index] for index in range(count)]


class Run:
    """One run of the bench: each released MB's reads and the fills of its packet interval, the streams and the
    packet figures."""

    def __init__(self, folder, test):
        folder = Path(folder)
        commands = read_hex(folder / f"{test}.hex", cases.COMMAND_DEPTH)
        self.streams = [read_hex(folder / f"{cases.STREAM_FILES[stream]}.hex", cases.STREAM_DEPTHS[stream])
                        for stream in range(5)]
        names = {number: name for name, number in cases.FIGURES.items()}
        block = model.Block()
        walk = Walk(block)
        self.mbs = []
        self.pairs = []
        self.figures = {}
        for index, word in enumerate(commands):
            op = (word >> 96) & 0xFF
            a, b, c = (word >> 64) & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF
            if op == cases.OP_END:
                while len(self.pairs) < len(self.streams[cases.S_ANC]):
                    self.pairs.append(walk.step()[1:])
                self.add_fills()
                return
            if op == cases.OP_REGWR and a & 0xFFFF != model.ADDR_CONTROL:
                block.write(a & 0xFFFF, b)
            elif op == cases.OP_LIMIT and a == cases.S_DESC:
                while len(self.mbs) < b:
                    m = len(self.mbs)
                    if m >= len(self.streams[cases.S_ANC]):
                        raise ValueError(f"{test}: MB {m} has no anchor word")
                    k, pair, place = walk.step()
                    self.pairs.append((pair, place))
                    desc_word = self.streams[cases.S_DESC][m]
                    params = block.sets[model.decode_descriptor(desc_word)["param_set"]]
                    self.mbs.append(mb_reads(desc_word, self.streams[cases.S_ANC][m], params, k,
                                             block.width_mb, pair))
            elif op == cases.OP_FIGURE:
                if a not in names:
                    raise ValueError(f"{test}: command {index} names figure {a}, which has no name")
                self.figures[names[a]] = (b, c >> 16, c & 0xFFFF)
            elif op not in PASSIVE and op != cases.OP_LIMIT:
                raise ValueError(f"{test}: command {index} (code {op}) is not modelled")
        raise ValueError(f"{test}: the command file ends without an end command")

    def add_fills(self):
        """Adds every write that the streams make, each to the MB whose packet interval holds it.

        MB m's interval runs from the last beat of packet m-1 to that of packet m. A fill goes to the last interval
        that it can reach with the streams at full rate and every result taken at once, as in the workload. Then
        MB m+1 starts before packet m leaves, and every interval is at least MB_CYCLES long. A fill that lands
        later than its interval falls outside the count, and the check then fails rather than passes.
        """
        count = len(self.mbs)
        if not count:
            return

        def add(mb, name):
            self.mbs[min(max(mb, 0), count - 1)][name][1] += 1

        # Column n waits for MB n-5's last window read and is complete before MB n-3 starts
        for stream, side in ((cases.S_FWIN, "f"), (cases.S_BWIN, "b")):
            for beat in range(len(self.streams[stream])):
                column, row = divmod(beat, COLUMN_BEATS)
                if column - 5 < count:
                    pol = 1 if row < WINDOW_ROWS else 0
                    add(column - 4, f"u_{side}win_p{pol}_even")
                    add(column - 4, f"u_{side}win_p{pol}_odd")

        # Source MB s waits for MB s-2's last source read and is complete before MB s starts
        for beat in range(len(self.streams[cases.S_SRC])):
            source = beat // SOURCE_WORDS
            if source - 2 < count:
                add(source - 1, "u_src")

        # Pairs 0 and 1 have room from the start, and pair p once the last MB of pair p-2 has read its word, in
        # the interval before that MB's own. The stream then stores one word in at most three cycles, counted
        # from the start for pairs 0 and 1, since pair 1 queues behind pair 0. A later pair finds the one before
        # it long stored. Word m is stored before MB m starts in any case.
        last_of_pair = {pair: m for m, (pair, _) in enumerate(self.pairs)}
        for m, (pair, place) in enumerate(self.pairs):
            if pair < 2:
                opened, place = 0, m
            elif last_of_pair[pair - 2] < count:
                opened = last_of_pair[pair - 2] - 1
            else:
                continue
            lead = -(-ANCHOR_WORD_CYCLES * (place + 1) // MB_CYCLES)
            add(min(opened + lead, m - 1), f"u_anchor_{pair % 2}")

    def packet_of(self, figure):
        """The packet whose last beat gives a figure's time."""
        if figure not in self.figures:
            raise ValueError(f"no figure {figure} in the run's commands")
        kind, _, last = self.figures[figure]
        if kind != cases.FIG_PACKET_TIME:
            raise ValueError(f"figure {figure} is no packet time")
        return last

    def totals(self, mbs):
        counts = {name: [0, 0] for name in MACROS}
        for m in mbs:
            for name in MACROS:
                counts[name][0] += self.mbs[m][name][0]
                counts[name][1] += self.mbs[m][name][1]
        return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload"))
    parser.add_argument("--test", default="workload")
    arguments = parser.parse_args()
    run = Run(arguments.cases, arguments.test)
    count = len(run.mbs)
    print(f"{arguments.test}: {count} MBs, accesses per MB")
    print(f"{'macro':16} {'reads':>8} {'writes':>8}")
    for name, (reads, writes) in run.totals(range(count)).items():
        print(f"{name:16} {reads / count:8.2f} {writes / count:8.2f}")


if __name__ == "__main__":
    main()
