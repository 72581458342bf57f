#!/usr/bin/env python3
"""Prove that MB_COUNT counts result packets modulo 2^32, the wrap included.

The register counts result packets since rst_n and wraps at 2^32, as the
interface description's register map states. A simulation would need 2^32
packets to reach the wrap. This script runs an unbounded proof (SymbiYosys,
abc pdr, in multiclock mode for the clock gates) on the harness
tests/formal/mb_count_wrap.sv around rtl/csr.sv: from an arbitrary state,
with rst low, two reads of MB_COUNT through the register request must differ
by the packets sent between their sampling edges, modulo 2^32. Since every
register starts from any value, counts next to 2^32 - 1 are in reach at
once. A cover run shows a read of 2^32 - 1 followed by a read of 0.

--form saturating stops the counter at 2^32 - 1 in a copy of csr.sv: a wrong
wrap, on which the proof must fail.

Exit 0 only when the proof's status is PASS and the cover is reached;
anything else fails.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

COUNT = ("mb_count <= mb_count + 32'd1;", "mb_count <= (&mb_count) ? mb_count : mb_count + 32'd1;")


def run_sby(folder, name, timeout):
    try:
        run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True,
                             text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: the {name} run did not end in {timeout} s")
    (folder / f"{name}.log").write_text(run.stdout + run.stderr)
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "MISSING"
    return status, run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--form", choices=["design", "saturating"], default="design")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    source = (ROOT / "rtl/csr.sv").read_text()
    if source.count(COUNT[0]) != 1:
        sys.exit(f"FAIL: the count's increment found {source.count(COUNT[0])} times in rtl/csr.sv, expected once")
    if args.form == "saturating":
        source = source.replace(*COUNT)

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    (args.out / "csr.sv").write_text(source)
    files = [ROOT / "tb/cell_models.sv", ROOT / "rtl/clock_gate.sv", ROOT / "rtl/sync_2ff.sv",
             args.out / "csr.sv", ROOT / "tests/formal/mb_count_wrap.sv"]
    for mode, engine in (("prove", "abc pdr"), ("cover", "smtbmc")):
        depth = "depth 40\n" if mode == "cover" else ""
        (args.out / f"{mode}.sby").write_text(
            f"[options]\nmode {mode}\n{depth}multiclock on\n\n[engines]\n{engine}\n\n[script]\n"
            f"read_verilog -formal -sv {' '.join(f.name for f in files)}\n"
            "prep -top mb_count_wrap\n\n[files]\n" + "\n".join(str(f) for f in files) + "\n")

    failed = False
    status, run = run_sby(args.out, "prove", args.timeout)
    print(f"count form {args.form}: proof status {status} (sby exit {run.returncode}), log {args.out}/prove.log")
    if status != "PASS" or run.returncode != 0:
        for line in (run.stdout + run.stderr).splitlines():
            if re.search(r"failed assertion|counterexample|ERROR", line):
                print("  " + line.strip())
        print("FAIL: two reads of MB_COUNT are not proved to differ by the packets between them, modulo 2^32")
        failed = True
    status, run = run_sby(args.out, "cover", args.timeout)
    print(f"count form {args.form}: cover status {status} (sby exit {run.returncode}), log {args.out}/cover.log")
    if status != "PASS" or run.returncode != 0:
        print("FAIL: no trace reads 2^32 - 1 and then 0")
        failed = True
    if failed:
        return 1
    print("PASS: MB_COUNT counts result packets modulo 2^32 from any count, and a read of 2^32 - 1 is followed by a read of 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
