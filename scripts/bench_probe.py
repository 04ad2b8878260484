#!/usr/bin/env python3
# Bench runs and mutants of the suppress_new logic

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ir_activity import CELL_MODELS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN_TIMEOUT = 300

# The RTL's kit cells that ir_activity.py has no model for
GATE_MODELS = {
    "sg13g2_dlygate4sd3_1": """\
module sg13g2_dlygate4sd3_1 (output X, input A);
  assign X = A;
endmodule
""",
    "sg13g2_inv_2": """\
module sg13g2_inv_2 (output Y, input A);
  assign Y = ~A;
endmodule
""",
    "sg13g2_nor2_1": """\
module sg13g2_nor2_1 (output Y, input A, input B);
  assign Y = ~(A | B);
endmodule
""",
}

PRESENT_TERM = "carry_suppress_new[2][lane] & ~recurring[lane] & ~repeated[lane]"


def lane_mutants(lane):
    """The suppress_new term of one lane's entry, with the other lane left as it is."""
    variants = [
        ("term_stuck_0", "1'b0"),
        ("bit_stuck_1", "~recurring[lane] & ~repeated[lane]"),
        ("bit_inverted", "~carry_suppress_new[2][lane] & ~recurring[lane] & ~repeated[lane]"),
        ("recurring_inverted", "carry_suppress_new[2][lane] & recurring[lane] & ~repeated[lane]"),
        ("repeat_inverted", "carry_suppress_new[2][lane] & ~recurring[lane] & repeated[lane]"),
        ("first_and_as_or", "carry_suppress_new[2][lane] | ~recurring[lane] & ~repeated[lane]"),
        ("second_and_as_or", "carry_suppress_new[2][lane] & ~recurring[lane] | ~repeated[lane]"),
        ("term_inverted", "~(%s)" % PRESENT_TERM),
    ]
    mutants = []
    for name, text in variants:
        mutants.append(("live_path.present%d_%s" % (lane, name), "live_path.sv", "~(%s)" % PRESENT_TERM,
                        "~((lane == %d) ? (%s) : (%s))" % (lane, text, PRESENT_TERM)))
    return mutants


def carry_mutants():
    """Each bit of the three carry stages stuck at 0 and at 1."""
    original = "carry_suppress_new <= {carry_suppress_new[1:0], dispatch_suppress_new};"
    mutants = []
    for stage in range(3):
        for lane in range(2):
            bit = 2 * stage + lane
            for value in (0, 1):
                if value:
                    text = "carry_suppress_new <= {carry_suppress_new[1:0], dispatch_suppress_new} | 6'd%d;" % (1 << bit)
                else:
                    text = "carry_suppress_new <= {carry_suppress_new[1:0], dispatch_suppress_new} & ~6'd%d;" % (1 << bit)
                mutants.append(("live_path.carry%d_lane%d_stuck_%d" % (stage, lane, value), "live_path.sv",
                                original, text))
    return mutants


def dispatch_mutants():
    mutants = []
    for lane in range(2):
        original = ("dispatch_suppress_new[%d] <= after_control[%d] ? live_ctrl_next[2] : live_ctrl[2];"
                    % (lane, lane))
        variants = [
            ("select_stuck_0", "live_ctrl[2]"),
            ("select_stuck_1", "live_ctrl_next[2]"),
            ("select_inverted", "~after_control[%d] ? live_ctrl_next[2] : live_ctrl[2]" % lane),
            ("next_inverted", "after_control[%d] ? ~live_ctrl_next[2] : live_ctrl[2]" % lane),
            ("current_inverted", "after_control[%d] ? live_ctrl_next[2] : ~live_ctrl[2]" % lane),
            ("stuck_0", "1'b0"),
            ("stuck_1", "1'b1"),
        ]
        for name, text in variants:
            mutants.append(("fail_dispatch.suppress_new%d_%s" % (lane, name), "fail_dispatch.sv", original,
                            "dispatch_suppress_new[%d] <= %s;" % (lane, text)))
    return mutants


def control_mutants():
    kept = "live_ctrl_next = live_ctrl;"
    load = "live_ctrl <= live_ctrl_next;"
    reset = "live_ctrl <= 3'd0;"
    mutants = []

    # the value written by the first and by the second word of a cycle
    for word, prefix in ((0, "written"), (1, "written_second")):
        write = "live_ctrl_next = word[%d][2:0];" % word
        for name, value in (("bit_stuck_0", "{1'b0, word[%d][1:0]}"), ("bit_stuck_1", "{1'b1, word[%d][1:0]}"),
                            ("bit_inverted", "{~word[%d][2], word[%d][1:0]}")):
            mutants.append(("fac_control.%s_%s" % (prefix, name), "fac_control.sv", write,
                            "live_ctrl_next = %s;" % value.replace("%d", str(word))))
    return mutants + [
        ("fac_control.kept_bit_stuck_0", "fac_control.sv", kept, "live_ctrl_next = {1'b0, live_ctrl[1:0]};"),
        ("fac_control.kept_bit_inverted", "fac_control.sv", kept,
         "live_ctrl_next = {~live_ctrl[2], live_ctrl[1:0]};"),
        ("fac_control.register_bit_stuck_0", "fac_control.sv", load,
         "live_ctrl <= {1'b0, live_ctrl_next[1:0]};"),
        ("fac_control.register_bit_stuck_1", "fac_control.sv", load,
         "live_ctrl <= {1'b1, live_ctrl_next[1:0]};"),
        ("fac_control.register_bit_inverted", "fac_control.sv", load,
         "live_ctrl <= {~live_ctrl_next[2], live_ctrl_next[1:0]};"),
        ("fac_control.reset_value_inverted", "fac_control.sv", reset, "live_ctrl <= 3'd4;"),
        ("fac_control.reset_lost", "fac_control.sv", reset, "live_ctrl[1:0] <= 2'd0;"),
    ]


MUTANTS = control_mutants() + dispatch_mutants() + carry_mutants() + lane_mutants(0) + lane_mutants(1)


def log(text):
    print(text, flush=True)


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def write_models(directory):
    path = os.path.join(directory, "cells.v")
    with open(path, "w") as handle:
        for name in sorted(CELL_MODELS):
            handle.write(CELL_MODELS[name])
        for name in sorted(GATE_MODELS):
            handle.write(GATE_MODELS[name])
    return path


def build(rtl, work, jobs):
    """Verilate the bench on the RTL in rtl; return the binary or None."""
    config = design()
    bench = config["bench"]
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(obj)
    sources = [write_models(work)]
    sources += [os.path.join(rtl, os.path.basename(name)) for name in config["files"]]
    sources += [os.path.join(ROOT, name) for name in bench["files"]]
    # macro models and the bench package go ahead of the RTL that uses them
    sources.insert(1, os.path.join(ROOT, "tb", "sram_model.sv"))
    package = [s for s in sources if s.endswith("_pkg.sv")]
    sources = package + [s for s in sources if s not in package]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "--Mdir", obj, "-o", "bench", "-j", str(jobs), "-I" + rtl, "-I" + os.path.join(ROOT, "tb"),
               "-CFLAGS", "-O1"] + sources
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(obj, "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        return None
    return binary


def run(binary, plusargs, log_path):
    """Run one bench run; return pass, fail or hang with its last bench line."""
    period = design()["clocks"][0]["period_ns"]
    command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%s" % period]
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "hang", "no verdict in %d s" % RUN_TIMEOUT
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if result.returncode == 0 and verdicts == ["BENCH PASS"] and not errors:
        return "pass", "BENCH PASS"
    reason = (verdicts or errors or lines[-1:] or ["exit %d" % result.returncode])[-1]
    return "fail", reason


def runs_of(leave_out):
    plusargs = design()["bench"]["plusargs"]
    for name in leave_out:
        if name not in plusargs:
            raise SystemExit("bench_probe: %s is not a run of design.json" % name)
    kept = [p for p in plusargs if p not in leave_out]
    # the suppress run catches most mutants, so it goes first
    kept.sort(key=lambda p: p != "+test=suppress")
    return kept


def command_runs(args):
    work = os.path.join(args.out, "pristine")
    os.makedirs(work, exist_ok=True)
    log("bench_probe: building the bench on rtl/")
    binary = build(os.path.join(ROOT, "rtl"), work, args.jobs)
    if binary is None:
        log("bench_probe: FAIL build, see %s" % os.path.join(work, "build.log"))
        return 1
    failed = 0
    for plusargs in args.plusargs:
        name = plusargs.replace("+", "").replace(" ", ",")
        verdict, text = run(binary, plusargs, os.path.join(work, name + ".log"))
        log("bench_probe: %-5s %s: %s" % (verdict.upper(), name, text))
        failed += verdict != "pass"
    return 1 if failed else 0


def command_mutants(args):
    runs = runs_of(args.leave_out)
    chosen = [m for m in MUTANTS if not args.only or m[0] in args.only]
    if args.only and len(chosen) != len(args.only):
        raise SystemExit("bench_probe: unknown mutant in %s" % ", ".join(args.only))
    os.makedirs(args.out, exist_ok=True)

    # every run passes on the RTL as it is
    work = os.path.join(args.out, "pristine")
    os.makedirs(work, exist_ok=True)
    log("bench_probe: building the bench on rtl/")
    binary = build(os.path.join(ROOT, "rtl"), work, args.jobs)
    if binary is None:
        log("bench_probe: FAIL build of rtl/, see %s" % os.path.join(work, "build.log"))
        return 2
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        verdict, text = run(binary, plusargs, os.path.join(work, name + ".log"))
        if verdict != "pass":
            log("bench_probe: FAIL run %s on rtl/ with no mutant: %s" % (name, text))
            return 2
    log("bench_probe: %d runs pass on rtl/: %s" % (len(runs), " ".join(runs)))

    results = []
    for number, (name, unit, original, text) in enumerate(chosen, 1):
        work = os.path.join(args.out, name)
        rtl = os.path.join(work, "rtl")
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        path = os.path.join(rtl, unit)
        with open(path) as handle:
            source = handle.read()
        if source.count(original) != 1:
            log("bench_probe: FAIL mutant %s: its text is not found once in %s" % (name, unit))
            return 2
        with open(path, "w") as handle:
            handle.write(source.replace(original, text))

        start = time.time()
        binary = build(rtl, work, args.jobs)
        if binary is None:
            log("bench_probe: FAIL build of mutant %s, see %s" % (name, os.path.join(work, "build.log")))
            return 2
        verdict = "survived"
        detail = "%d runs pass" % len(runs)
        for plusargs in runs:
            run_name = plusargs.replace("+", "").replace(" ", ",")
            outcome, reason = run(binary, plusargs, os.path.join(work, run_name + ".log"))
            if outcome != "pass":
                verdict = "caught"
                detail = "%s %s: %s" % (run_name, outcome, reason)
                break
        results.append((name, verdict, detail))
        log("bench_probe: [%d/%d] %-8s %s (%.0f s): %s" % (number, len(chosen), verdict, name,
                                                         time.time() - start, detail))
        shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)

    survivors = [r for r in results if r[1] == "survived"]
    with open(os.path.join(args.out, "mutants.txt"), "w") as handle:
        for name, verdict, detail in results:
            handle.write("%s\t%s\t%s\n" % (name, verdict, detail))
    log("bench_probe: %d of %d mutants caught, runs: %s" % (len(results) - len(survivors), len(results),
                                                            " ".join(runs)))
    for name, _, _ in survivors:
        log("bench_probe: SURVIVED %s" % name)
    log("bench_probe: %s" % ("FAIL" if survivors else "PASS"))
    return 1 if survivors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bench_probe"))
    parser.add_argument("--jobs", type=int, default=4)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="run plusargs entries on rtl/")
    runs.add_argument("plusargs", nargs="+")
    mutants = commands.add_parser("mutants", help="mutants of the suppress_new logic against the bench runs")
    mutants.add_argument("--leave-out", action="append", default=[], help="a plusargs entry of design.json")
    mutants.add_argument("--only", action="append", default=[], help="a mutant's name")
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        log("bench_probe: FAIL verilator not found")
        return 2
    if args.command == "runs":
        return command_runs(args)
    return command_mutants(args)


if __name__ == "__main__":
    sys.exit(main())
