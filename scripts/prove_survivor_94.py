#!/usr/bin/env python3
"""Prove that the sign-off's mutant 94 changes no output of interp_read.

Mutant 94 inverts the register u_fpipe.u_read.pass_ce_a_even at every read
of it (the sign-off's mutants list gives it as 'rtl/interp_read.sv:158:
u_fpipe.u_read.pass_ce_a_even inverted'). In the netlist that the mutants
check simulates, the register's output passes an XOR at both of its uses: the
read enable of the even bank at odd reads, and the register's own hold path.
This script writes that change into a copy of rtl/interp_read.sv as module
interp_read_mutant, builds a miter (tests/formal/survivor_94_miter.sv) and
runs an unbounded proof (SymbiYosys, abc pdr) that every output of the two
copies agrees in every cycle after a common reset.

--form use-only inverts the read enable's use alone, without the hold path:
a mutant that changes the outputs, on which the proof must fail.

Exit 0 only when the proof's status is PASS; anything else fails.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

USE = ("rd_ce_even <= pass_ce_a_even;", "rd_ce_even <= !pass_ce_a_even;")
HOLD = (
    "            pass_all_right <= all_right;\n        end\n    end\n",
    "            pass_all_right <= all_right;\n        end else begin\n"
    "            pass_ce_a_even <= !pass_ce_a_even;\n        end\n    end\n",
)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"FAIL: {what} found {count} times in rtl/interp_read.sv, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--form", choices=["signoff", "use-only"], default="signoff")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    source = (ROOT / "rtl/interp_read.sv").read_text()
    mutant = replace_once(source, "module interp_read (", "module interp_read_mutant (", "the module header")
    mutant = replace_once(mutant, *USE, "the even read enable's use of pass_ce_a_even")
    if args.form == "signoff":
        mutant = replace_once(mutant, *HOLD, "the end of the pass registers")

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    (args.out / "interp_read_mutant.sv").write_text(mutant)
    files = [ROOT / "rtl/interp_read.sv", args.out / "interp_read_mutant.sv",
             ROOT / "tests/formal/survivor_94_miter.sv"]
    sby = args.out / "survivor_94.sby"
    sby.write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
        f"read_verilog -formal -sv {' '.join(f.name for f in files)}\n"
        "prep -top survivor_94_miter\n\n[files]\n" + "\n".join(str(f) for f in files) + "\n")

    try:
        run = subprocess.run(["sby", "-f", sby.name], cwd=args.out, capture_output=True,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: the proof did not end in {args.timeout} s")
    (args.out / "sby.log").write_text(run.stdout + run.stderr)
    status_file = args.out / "survivor_94" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "MISSING"
    print(f"mutant form {args.form}: proof status {status} (sby exit {run.returncode}), log {args.out}/sby.log")
    if status != "PASS" or run.returncode != 0:
        for line in (run.stdout + run.stderr).splitlines():
            if re.search(r"Assert failed|counterexample|ERROR|summary", line):
                print("  " + line.strip())
        print("FAIL: the mutant's outputs are not proved equal to the design's")
        return 1
    print("PASS: every output of interp_read is the same under mutant 94, in every cycle after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
