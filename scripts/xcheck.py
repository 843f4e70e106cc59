#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py : four-state check of control outputs after reset
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT             = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH            = os.path.join(ROOT, "tests", "xcheck_tb.sv")
BENCH_TOP        = "xcheck_tb"
TIME_LIMIT_S     = 600
CONTROLS         = ("smp_ready", "fb_ready", "out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                    "s_axi_arready", "s_axi_rvalid")
RESPONSES        = ("s_axi_bresp", "s_axi_rresp")

OUTPUT_LINE      = re.compile(r"^output (\w+) unknown (\d+) first (-?\d+)$")
RESPONSE_LINE    = re.compile(r"^response (\w+) seen (\d+) unknown (\d+)$")
SAMPLES_LINE     = re.compile(r"^samples core (\d+) axi (\d+) writes (\d+) reads (\d+) timeouts (\d+)$")
VERDICT_LINE     = re.compile(r"^XCHECK (PASS|FAIL)$")


class CheckError(Exception):
    pass


def design_files(folder, patch):
    """RTL files of the design description, from a patched copy when a patch is given."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    if not patch:
        return [os.path.join(ROOT, name) for name in files]

    copy = os.path.join(folder, "rtl_copy")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(copy, name))
    with open(patch) as handle:
        applied = subprocess.run(["patch", "-p1", "-d", copy, "--forward", "--batch"], stdin=handle,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    return [os.path.join(copy, name) for name in files]


def judge(log):
    failures = []
    outputs = {}
    responses = {}
    samples = None
    verdict = None
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            match = OUTPUT_LINE.match(line)
            if match:
                outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            match = RESPONSE_LINE.match(line)
            if match:
                responses[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            match = SAMPLES_LINE.match(line)
            if match:
                samples = tuple(map(int, match.groups()))
                continue
            match = VERDICT_LINE.match(line)
            if match:
                verdict = match.group(1)

    for name in CONTROLS:
        if name not in outputs:
            failures.append(f"{name}: no result from the bench")
        elif outputs[name][0]:
            failures.append(f"{name}: unknown in {outputs[name][0]} samples, first {outputs[name][1]} after reset")
    for name in RESPONSES:
        if name not in responses:
            failures.append(f"{name}: no result from the bench")
        elif responses[name][0] == 0:
            failures.append(f"{name}: its valid never rose, so the response went unchecked")
        elif responses[name][1]:
            failures.append(f"{name}: unknown in {responses[name][1]} of {responses[name][0]} valid samples")
    if samples is None:
        failures.append("no sample count from the bench")
    elif samples[4]:
        failures.append(f"{samples[4]} AXI accesses timed out")
    if verdict is None:
        failures.append("the bench gave no verdict")
    elif verdict == "PASS" and failures:
        failures.append("the bench passed while its result lines did not")
    elif verdict == "FAIL" and not failures:
        failures.append("the bench failed with every result line clean")
    return failures, outputs, responses, samples


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL from unknown state through both resets.")
    parser.add_argument("output", nargs="?", default="build/checks")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATION_COMMAND"),
                        help="simulator command and options, before --top")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    args = parser.parse_args()

    started = time.time()
    folder = os.path.abspath(args.output)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "xcheck_sim.log")
    failures = []
    outputs, responses, samples = {}, {}, None
    try:
        if not args.simulator:
            raise CheckError("no simulator command (--simulator or SIMULATION_COMMAND)")
        for model in args.models + [BENCH]:
            if not os.path.isfile(model):
                raise CheckError(f"no model file {model}")
        files = design_files(folder, args.patch)
        command = shlex.split(args.simulator) + ["--top", BENCH_TOP] + args.models + files + [BENCH]
        with open(log, "w") as handle:
            try:
                finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                          timeout=TIME_LIMIT_S)
            except FileNotFoundError as error:
                raise CheckError(f"simulator: {error}")
            except subprocess.TimeoutExpired:
                raise CheckError(f"simulation ran past {TIME_LIMIT_S} s")
        if finished.returncode != 0:
            failures.append(f"simulator exit code {finished.returncode}, see {log}")
        more, outputs, responses, samples = judge(log)
        failures += more
    except CheckError as error:
        failures.append(f"cannot run: {error}")

    # Summary
    lines = [f"xcheck rtl {'patched by ' + args.patch if args.patch else 'as described'}"]
    if samples:
        lines.append(f"xcheck samples core {samples[0]} axi {samples[1]} writes {samples[2]} reads {samples[3]}")
    lines.append(f"{'output':<16} {'unknown':>8}")
    for name in CONTROLS:
        lines.append(f"{name:<16} {outputs.get(name, ('-',))[0]:>8}")
    for name in RESPONSES:
        seen, unknown = responses.get(name, ("-", "-"))
        lines.append(f"{name:<16} {unknown:>8} of {seen} valid samples")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"xcheck {'FAIL' if failures else 'PASS'} in {time.time() - started:.1f} s")
    with open(os.path.join(folder, "xcheck.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
