#!/usr/bin/env python3
"""Macro enables in netlist runs of the testbench, against the accesses of the reference model."""

import argparse
import math
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SEEDS = ["+verilator+seed+1", "+verilator+rand+reset+2"]
PERIOD_NS = 1.0
RUN_TIMEOUT_S = 900
ENABLES_LINE = re.compile(r"ENABLES (\S+) edges (\d+) enabled (\d+) reads (\d+) writes (\d+)")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def run_bench(bench, tree, test, log, extra=()):
    """One run from the project root, as sign-off runs the bench; it reads its own tree's cases."""
    command = [str(bench), *SEEDS, f"+test={test}", f"+period_ns={PERIOD_NS:g}", *extra]
    try:
        with open(log, "w") as stream:
            subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return f"the {test} run did not end within {RUN_TIMEOUT_S} s, see {log}"
    except OSError as error:
        return f"the bench does not start: {error}"
    return None


def bench_passed(log):
    """The bench's verdict must be its last line, figures, counts and the simulator's own lines aside."""
    text = Path(log).read_text(errors="replace")
    if "BENCH FAIL" in text or "%Error" in text:
        return False
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith(("FIGURE ", "ENABLES ", "- "))]
    return bool(lines) and lines[-1] == "BENCH PASS"


def window(log, test):
    values = []
    for edge in ("start", "end"):
        name = f"FIGURE {test}_{edge}_ns "
        found = [line[len(name):].strip() for line in Path(log).read_text().splitlines() if line.startswith(name)]
        if len(found) != 1 or not re.fullmatch(r"\d+(\.\d+)?", found[0]):
            fail(f"no {test} window in {log} ({edge}: {found})")
        values.append(float(found[0]))
    if values[1] <= values[0]:
        fail(f"the {test} window in {log} is empty: {values[0]} to {values[1]} ns")
    return values


def rising_edges(start, end):
    """Rising clk edges after start and up to end; the bench's first one is at half a period."""
    return (math.floor((end - PERIOD_NS / 2) / PERIOD_NS + 1e-6)
            - math.floor((start - PERIOD_NS / 2) / PERIOD_NS + 1e-6))


def enables(log, edges, macros):
    """{macro: (enabled, reads, writes)} from the counters in every macro of the netlist."""
    counts = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("ENABLES"):
            continue
        match = ENABLES_LINE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed line in {log}: {line}")
        names = [name for name in macros if re.search(rf"(^|[.\\]){name}\.u_macro\b", match.group(1))]
        if len(names) != 1:
            fail(f"the macro of {match.group(1)} in {log} is not one of the eleven")
        if names[0] in counts:
            fail(f"{names[0]} is counted twice in {log}")
        if int(match.group(2)) != edges:
            fail(f"{names[0]} saw {match.group(2)} clk edges in the window of {log}, {edges} expected")
        counts[names[0]] = tuple(int(match.group(index)) for index in (3, 4, 5))
    missing = [name for name in macros if name not in counts]
    if missing:
        fail(f"macros not found in {log}: {', '.join(missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the netlist testbench")
    parser.add_argument("--netlist", required=True, help="the netlist that the bench was built on")
    parser.add_argument("--src", default=str(ROOT), help="source tree of the bench, with its model and cases")
    parser.add_argument("--out", required=True, help="folder for the run logs")
    arguments = parser.parse_args()
    bench = Path(arguments.bench).absolute()
    tree = Path(arguments.src).absolute()
    out = Path(arguments.out)
    if not bench.is_file():
        fail(f"no bench at {bench}")
    out.mkdir(parents=True, exist_ok=True)
    print(f"netlist {arguments.netlist}")
    print(f"source tree {tree}")

    # The model of the bench's own source tree, which may be another release's
    if not (tree / "model" / "macro_accesses.py").is_file():
        fail(f"no model in {tree / 'model'}")
    sys.path.insert(0, str(tree / "model"))
    import macro_accesses

    macros = macro_accesses.MACROS

    # Bound of the full-load window from the model
    try:
        model = macro_accesses.Run(tree / "tests" / "cases" / "workload", "workload")
        first = model.packet_of("workload_start_ns") + 1
        last = model.packet_of("workload_end_ns")
    except (OSError, ValueError) as error:
        fail(f"the model cannot count the workload's accesses: {error}")
    mbs = range(first, last + 1)
    if not mbs:
        fail(f"no MB finishes inside the workload window, which runs from packet {first - 1} to packet {last}")

    # Columns, source MBs and anchor words up to the window's first MB are complete before the window. The bound
    # holds only if the run sends nothing beyond its last MB.
    cases = macro_accesses.cases
    sizes = {cases.S_SRC: macro_accesses.SOURCE_WORDS, cases.S_FWIN: macro_accesses.COLUMN_BEATS,
             cases.S_BWIN: macro_accesses.COLUMN_BEATS, cases.S_ANC: 1}
    for stream, size in sizes.items():
        if len(model.streams[stream]) != (last + 1) * size:
            fail(f"the workload sends {len(model.streams[stream])} words of {cases.STREAM_FILES[stream]}.hex, "
                 f"but its window ends with MB {last}")
    if len(model.mbs) != last + 1:
        fail(f"the workload releases {len(model.mbs)} MBs, but its window ends with MB {last}")
    bound = model.totals(mbs)

    # Each run once as the bench judges it, which gives its window, then again with the counters on
    tests = ("workload", "idle")
    with ThreadPoolExecutor(len(tests)) as pool:
        errors = list(pool.map(lambda test: run_bench(bench, tree, test, out / f"run.{test}.log"), tests))
    windows = {}
    for test, error in zip(tests, errors):
        log = out / f"run.{test}.log"
        if error:
            fail(error)
        if not bench_passed(log):
            fail(f"the {test} run fails on the netlist, see {log}")
        windows[test] = window(log, test)

    def counted_run(test):
        start, end = windows[test]
        return run_bench(bench, tree, test, out / f"count.{test}.log",
                         [f"+enables_from_ns={start:.3f}", f"+enables_to_ns={end:.3f}"])

    with ThreadPoolExecutor(len(tests)) as pool:
        errors = list(pool.map(counted_run, tests))
    counts = {}
    for test, error in zip(tests, errors):
        log = out / f"count.{test}.log"
        if error:
            fail(error)
        if not bench_passed(log):
            fail(f"the {test} run with counters fails on the netlist, see {log}")
        if window(log, test) != windows[test]:
            fail(f"the {test} run with counters has another window than its judged run, see {log}")
        start, end = windows[test]
        counts[test] = enables(log, rising_edges(start, end), macros)
        print(f"{test}: window {start:.3f} to {end:.3f} ns, {rising_edges(start, end)} clk edges")

    # Table
    print(f"workload window: MBs {first} to {last}, {len(mbs)} MBs; enabled cycles per MB, the model's accesses per MB")
    print(f"{'macro':16} {'enabled':>8} {'reads':>8} {'writes':>8} {'model':>8} {'reads':>8} {'writes':>8} "
          f"{'idle':>6}")
    failed = []
    for name in macros:
        enabled, reads, writes = counts["workload"][name]
        bound_reads, bound_writes = bound[name]
        idle = counts["idle"][name][0]
        print(f"{name:16} {enabled / len(mbs):8.2f} {reads / len(mbs):8.2f} {writes / len(mbs):8.2f} "
              f"{(bound_reads + bound_writes) / len(mbs):8.2f} {bound_reads / len(mbs):8.2f} "
              f"{bound_writes / len(mbs):8.2f} {idle:6d}")
        if enabled > bound_reads + bound_writes:
            failed.append(f"{name} enabled in {enabled} cycles at full load, the model accesses it "
                          f"{bound_reads + bound_writes} times")
        if reads > bound_reads:
            failed.append(f"{name} read-enabled in {reads} cycles at full load, the model reads it {bound_reads} times")
        if writes > bound_writes:
            failed.append(f"{name} write-enabled in {writes} cycles at full load, the model writes it "
                          f"{bound_writes} times")
        if idle:
            failed.append(f"{name} enabled in {idle} cycles of the idle window")

    print(f"FIGURE window_mbs {len(mbs)}")
    for name in macros:
        print(f"FIGURE enables_per_mb_{name} {counts['workload'][name][0] / len(mbs):.2f}")
        print(f"FIGURE accesses_per_mb_{name} {sum(bound[name]) / len(mbs):.2f}")
    print(f"FIGURE idle_enables {sum(count[0] for count in counts['idle'].values())}")
    if failed:
        for text in failed:
            print(f"FAIL: {text}")
        sys.exit(1)
    print(f"PASS: no macro enabled in the idle window, and none more often at full load than the model accesses it "
          f"({len(mbs)} MBs)")


if __name__ == "__main__":
    main()
