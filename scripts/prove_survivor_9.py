#!/usr/bin/env python3
"""Prove that the sign-off's mutant 9 changes no output of mv_cost in the block.

Mutant 9 inverts the load condition of mv_cost's lambda register (the
sign-off's mutants list gives it as 'rtl/mv_cost.sv:83: u_mv_cost.info_valid
inverted as the condition of 'end else if (info_valid) begin', in the logic
of u_mv_cost.lambda'), so that the register loads on every score clock edge
but the one at info_valid. The magnitude registers that share the statement
keep their condition. This script writes that change into a copy of
mv_cost.sv as module mv_cost_mutant and runs two unbounded proofs
(SymbiYosys, abc pdr) on tests/formal/survivor_9_miter.sv:

- miter: vcost of mv_cost and mv_cost_mutant agrees in every cycle after
  reset, for any inputs that keep survivor_9_rule (info_lambda holds still
  from the edge before info_valid to 16 edges after it).
- drivers: the block's desc_in, mb_seq, forward interp_pipe, sad_tree and
  clock gates keep that rule at every score clock edge, with everything
  beyond them free. The clock gates are taken as enables of the core clock.

--form no-load holds lambda at its reset value instead (the load condition
stuck at 0): every cost then reads 0, a fault on which the miter must fail.
The drivers proof, which does not depend on the form, runs only once the
miter has passed.

--rtl takes the sources from another folder, such as a patched copy.

Exit 0 only when both proofs end with status PASS; anything else fails.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
MITER = ROOT / "tests/formal/survivor_9_miter.sv"

DRIVER_FILES = ["desc_in.sv", "mb_seq.sv", "interp_read.sv", "interp_align.sv", "interp_compensate.sv",
                "interp_taps.sv", "interp_vertical.sv", "interp_horizontal.sv", "interp_pipe.sv", "sad_tree.sv"]

LOAD_CONDITION = {"signoff": "!info_valid", "no-load": "1'b0"}

LAMBDA_RESET = "            lambda <= '0;\n"
LAMBDA_LOAD = "            lambda <= info_lambda;\n"
LAMBDA_BLOCK = """    always_ff @(posedge clk) begin
        if (rst) begin
            lambda <= '0;
        end else if ({condition}) begin
            lambda <= info_lambda;
        end
    end

    // Bit lengths summed per vector
"""


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"FAIL: {what} found {count} times in mv_cost.sv, expected once")
    return text.replace(old, new)


def run_sby(folder, name, files, script, timeout):
    names = [f.name for f in files]
    if len(set(names)) != len(names):
        sys.exit(f"FAIL: two inputs of the {name} proof share a file name")
    (folder / f"{name}.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n" + script
        + "\n[files]\n" + "\n".join(str(f) for f in files) + "\n")
    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True,
                             text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{name}: no answer in {timeout} s")
        return False
    seconds = time.monotonic() - start
    (folder / f"{name}.log").write_text(run.stdout + run.stderr)
    status_file = folder / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "MISSING"
    print(f"{name}: proof status {status} (sby exit {run.returncode}) in {seconds:.0f} s, log {folder}/{name}.log")
    if status != "PASS" or run.returncode != 0:
        for line in (run.stdout + run.stderr).splitlines():
            if re.search(r"Assert failed|counterexample|failed assertion|ERROR", line):
                print("  " + line.strip())
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--form", choices=sorted(LOAD_CONDITION), default="signoff")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    rtl = args.rtl.resolve()
    models = rtl.parent / "tb" / "cell_models.sv"
    for path in [models, rtl / "clock_gate.sv", rtl / "mv_cost.sv"] + [rtl / name for name in DRIVER_FILES]:
        if not path.is_file():
            sys.exit(f"FAIL: {path} is missing")

    source = (rtl / "mv_cost.sv").read_text()
    mutant = replace_once(source, "module mv_cost (", "module mv_cost_mutant (", "the module header")
    mutant = replace_once(mutant, LAMBDA_RESET, "", "lambda's reset")
    mutant = replace_once(mutant, LAMBDA_LOAD, "", "lambda's load")
    mutant = replace_once(mutant, "    // Bit lengths summed per vector\n",
                          LAMBDA_BLOCK.format(condition=LOAD_CONDITION[args.form]), "the bit length section")

    args.out = args.out.resolve()
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    (args.out / "mv_cost_mutant.sv").write_text(mutant)

    costs = [rtl / "mv_cost.sv", args.out / "mv_cost_mutant.sv"]
    miter_ok = run_sby(
        args.out, "miter", costs + [MITER],
        f"read_slang {' '.join(f.name for f in costs)}\n"
        f"read_verilog -formal -sv {MITER.name}\n"
        "prep -top survivor_9_miter\n"
        "memory_map\n",
        args.timeout)

    if not miter_ok:
        print("drivers: not run, since the miter failed")
        print(f"mutant form {args.form}, sources {rtl}")
        print("FAIL: the mutant's costs are not proved equal to the design's")
        return 1

    # clock_gate is read on its own so that the harness can instantiate it,
    # and the RTL's own concurrent assertions are left out of this claim. The
    # run stops if a latch, a memory or a register off the core clock is left
    # once the gates have become enables.
    drivers = [rtl / name for name in DRIVER_FILES]
    drivers_ok = run_sby(
        args.out, "drivers", [models, rtl / "clock_gate.sv"] + drivers + [MITER],
        f"read_verilog -sv {models.name} clock_gate.sv\n"
        f"read_slang --ignore-assertions {' '.join(f.name for f in drivers)}\n"
        f"read_verilog -formal -sv {MITER.name}\n"
        "prep -top survivor_9_drivers\n"
        "flatten\n"
        "memory_map\n"
        "formalff -declockgate\n"
        "opt_clean\n"
        "select -assert-none t:$dlatch* t:$_DLATCH* t:$mem*\n"
        "select -set registers t:$*ff* t:$*dff* t:$_*FF*\n"
        "select -assert-none @registers w:clk %co:+[CLK] @registers %i %d\n",
        args.timeout)

    print(f"mutant form {args.form}, sources {rtl}")
    if not drivers_ok:
        print("FAIL: the block is not proved to keep the rule that the miter assumes")
        return 1
    print("PASS: vcost of mv_cost is the same under mutant 9 in every cycle after reset, "
          "and the block keeps the rule that this rests on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
