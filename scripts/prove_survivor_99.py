#!/usr/bin/env python3
"""Prove that the sign-off's mutant 99 changes no packet of ranker.

Mutant 99 holds candidate_valid at 1 in the logic of candidate_scored alone
(the sign-off's mutants list gives it as 'ranker.sv:151: u_ranker.
candidate_valid stuck at 1 in ..., in the logic of u_ranker.candidate_scored').
Its other uses, the class minima and pkt_valid, keep the register. The change
can only matter between rankings, when candidate_mode rests at 8: a rise of
dir_valid there lets the direct candidate replace the best mode and cost.
That is after the packet has been sent, and the next ranking's mode 0
candidate overwrites both before its own packet.

This script writes the change into a copy of ranker.sv as module
ranker_mutant and runs an unbounded proof (SymbiYosys, abc pdr) on
tests/formal/survivor_99_miter.sv, with every input of both rankers and both
result queues free: pkt_valid agrees in every cycle after a common reset,
pkt_data agrees whenever pkt_valid is asserted, and every output of res_out
agrees in every cycle.

--form scored holds candidate_scored itself at 1, so that a direct candidate
is ranked while dir_valid is low. pkt_valid is unchanged in that form, so the
proof must fail on a packet's data.

--rtl takes the sources from another folder. The default is the patched
release 1.1 copy.

Exit 0 only when the proof's status is PASS; anything else fails.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
MITER = ROOT / "tests/formal/survivor_99_miter.sv"

SCORED = "    assign candidate_scored = candidate_valid && (candidate_mode != MODE_DIRECT || dir_valid);\n"
MUTANT_SCORED = {
    "signoff": "    assign candidate_scored = 1'b1 && (candidate_mode != MODE_DIRECT || dir_valid);\n",
    "scored": "    assign candidate_scored = 1'b1;\n",
}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"FAIL: {what} found {count} times in ranker.sv, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--form", choices=sorted(MUTANT_SCORED), default="signoff")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "build/eco/src/rtl")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    rtl = args.rtl.resolve()
    for path in [rtl / "ranker.sv", rtl / "res_out.sv", MITER]:
        if not path.is_file():
            sys.exit(f"FAIL: {path} is missing")

    source = (rtl / "ranker.sv").read_text()
    mutant = replace_once(source, "module ranker (", "module ranker_mutant (", "the module header")
    mutant = replace_once(mutant, SCORED, MUTANT_SCORED[args.form], "the assignment of candidate_scored")
    line = source[:source.index(SCORED)].count("\n") + 1

    args.out = args.out.resolve()
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    (args.out / "ranker_mutant.sv").write_text(mutant)

    sources = [rtl / "ranker.sv", args.out / "ranker_mutant.sv", rtl / "res_out.sv"]
    files = sources + [MITER]
    # The part-selects of sads, vcost and a queue entry read x past the end of
    # their bus, at indices that never occur. The AIGER step refuses x, so
    # those bits become free inputs, which can only make the proof harder.
    sby = args.out / "survivor_99.sby"
    sby.write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
        f"read_slang {' '.join(f.name for f in sources)}\n"
        f"read_verilog -formal -sv {MITER.name}\n"
        "prep -top survivor_99_miter\n"
        "memory_map\n"
        "techmap t:$shiftx\n"
        "opt -fast\n"
        "setundef -anyseq\n"
        "\n[files]\n" + "\n".join(str(f) for f in files) + "\n")

    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", sby.name], cwd=args.out, capture_output=True,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: the proof did not end in {args.timeout} s")
    seconds = time.monotonic() - start
    (args.out / "sby.log").write_text(run.stdout + run.stderr)
    status_file = args.out / "survivor_99" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "MISSING"
    print(f"mutant form {args.form} at ranker.sv:{line}, sources {rtl}")
    print(f"proof status {status} (sby exit {run.returncode}) in {seconds:.0f} s, log {args.out}/sby.log")
    if status != "PASS" or run.returncode != 0:
        for text in (run.stdout + run.stderr).splitlines():
            if re.search(r"Assert failed|counterexample|failed assertion|ERROR", text):
                print("  " + text.strip())
        print("FAIL: the mutant's packets are not proved equal to the design's")
        return 1
    print("PASS: every packet of ranker and every output of res_out are the same under mutant 99, "
          "in every cycle after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
