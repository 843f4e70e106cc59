#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py : four-state reset check of the ports in traffic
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
TIME_LIMIT_S     = 120
OUTPUTS          = ("smp_ready", "fb_ready", "out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                    "s_axi_arready", "s_axi_rvalid", "out_data", "scan_out")
RESPONSES        = ("s_axi_bresp", "s_axi_rresp", "s_axi_rdata")
PORTS            = ("smp", "fb", "aw", "w", "ar")
RESET_KINDS      = ("core", "axi", "both", "core_first", "axi_first")

NUMBER           = r"(-?\d+(?:\.\d+)?)"
OUTPUT_LINE      = re.compile(rf"^output (\w+) unknown (\d+) first {NUMBER} held (\d+) wrong (\d+) first {NUMBER}$")
RESPONSE_LINE    = re.compile(rf"^response (\w+) seen (\d+) unknown (\d+) first {NUMBER} held (\d+) wrong (\d+)$")
ACCEPT_LINE      = re.compile(r"^accept (\w+) taken (\d+) inreset (\d+)$")
RESETS_LINE      = re.compile(r"^resets core (\d+) axi (\d+) both (\d+) core_first (\d+) axi_first (\d+) "
                              r"releases (\d+) flowing (\d+) midepoch (\d+) midaccess (\d+)$")
AXI_LINE         = re.compile(r"^axi writes (\d+) reads (\d+) okay (\d+) slverr (\d+) other (\d+) lost (\d+) "
                              r"timeouts (\d+) wait (\d+) late (\d+)$")
SAMPLES_LINE     = re.compile(r"^samples core (\d+) axi (\d+) frames (\d+)$")
TRACE_LINE       = re.compile(r"^trace ")
WATCHDOG_LINE    = re.compile(r"^watchdog at (\S+) ns after (\d+) resets$")
RESULT_PREFIX    = re.compile(r"^(output|response|accept|resets|axi|samples|watchdog|XCHECK) ")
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


def read_log(log):
    result = {"outputs": {}, "responses": {}, "ports": {}, "resets": None, "axi": None, "samples": None,
              "traces": [], "unparsed": [], "watchdog": None, "verdict": None}
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            match = OUTPUT_LINE.match(line)
            if match:
                name, unknown, first, held, wrong, wrong_first = match.groups()
                result["outputs"][name] = (int(unknown), float(first), int(held), int(wrong), float(wrong_first))
                continue
            match = RESPONSE_LINE.match(line)
            if match:
                name, seen, unknown, first, held, wrong = match.groups()
                result["responses"][name] = (int(seen), int(unknown), float(first), int(held), int(wrong))
                continue
            match = ACCEPT_LINE.match(line)
            if match:
                result["ports"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            for key, pattern in (("resets", RESETS_LINE), ("axi", AXI_LINE), ("samples", SAMPLES_LINE)):
                match = pattern.match(line)
                if match:
                    result[key] = tuple(map(int, match.groups()))
                    break
            else:
                if TRACE_LINE.match(line):
                    result["traces"].append(line)
                    continue
                match = WATCHDOG_LINE.match(line)
                if match:
                    result["watchdog"] = match.groups()
                    continue
                match = VERDICT_LINE.match(line)
                if match:
                    result["verdict"] = match.group(1)
                elif RESULT_PREFIX.match(line):
                    result["unparsed"].append(line)
    return result


def judge(result):
    failures = [f"unparsed result line: {line}" for line in result["unparsed"]]
    if result["watchdog"]:
        failures.append(f"the bench stopped at its watchdog, {result['watchdog'][0]} ns, "
                        f"after {result['watchdog'][1]} reset ends")

    # Every output outside reset, and at its reset value inside
    for name in OUTPUTS:
        if name not in result["outputs"]:
            failures.append(f"{name}: no result from the bench")
            continue
        unknown, first, held, wrong, wrong_first = result["outputs"][name]
        if unknown:
            failures.append(f"{name}: unknown in {unknown} samples, first at {first:.3f} ns")
        if held == 0:
            failures.append(f"{name}: never sampled in reset, so its reset value went unchecked")
        if wrong:
            failures.append(f"{name}: off its reset value in {wrong} of {held} samples in reset, "
                            f"first at {wrong_first:.3f} ns")

    # Responses while their valid is high
    for name in RESPONSES:
        if name not in result["responses"]:
            failures.append(f"{name}: no result from the bench")
            continue
        seen, unknown, first, held, wrong = result["responses"][name]
        if seen == 0:
            failures.append(f"{name}: its valid never rose, so the response went unchecked")
        if unknown:
            failures.append(f"{name}: unknown in {unknown} of {seen} valid samples, first at {first:.3f} ns")
        if held == 0:
            failures.append(f"{name}: never sampled in reset")
        if wrong:
            failures.append(f"{name}: off its reset value in {wrong} of {held} samples in reset")

    # Transfers while the logic behind the port is in reset
    for name in PORTS:
        if name not in result["ports"]:
            failures.append(f"{name}: no transfer count from the bench")
            continue
        taken, in_reset = result["ports"][name]
        if taken == 0:
            failures.append(f"{name}: no transfer taken, so the port saw no traffic")
        if in_reset:
            failures.append(f"{name}: {in_reset} of {taken} transfers taken while the logic behind it was in reset")

    # Stimulus that the verdict rests on
    resets = result["resets"]
    if resets is None:
        failures.append("no reset count from the bench")
    else:
        for name, count in zip(RESET_KINDS, resets):
            if count == 0:
                failures.append(f"no reset of kind {name}")
        releases, flowing, mid_epoch, mid_access = resets[5:]
        if flowing != releases:
            failures.append(f"samples and feedback were offered at only {flowing} of {releases} reset ends")
        if mid_epoch == 0:
            failures.append("no core reset met an epoch in progress")
        if mid_access == 0:
            failures.append("no reset met an AXI access in progress")
    axi = result["axi"]
    if axi is None:
        failures.append("no AXI count from the bench")
    else:
        writes, reads, okay, slverr, other, lost, timeouts, wait, late = axi
        if writes == 0 or reads == 0:
            failures.append(f"{writes} writes and {reads} reads completed")
        if slverr == 0:
            failures.append("no access was cut by a core reset")
        if lost == 0:
            failures.append("no access was cut by an AXI reset")
        if other:
            failures.append(f"{other} responses neither OKAY nor SLVERR")
        if timeouts:
            failures.append(f"{timeouts} AXI accesses timed out")
        if late:
            failures.append(f"{late} reset ends had no access taken within the window (longest wait {wait} cycles)")
    samples = result["samples"]
    if samples is None:
        failures.append("no sample count from the bench")
    elif samples[2] == 0:
        failures.append("no frame was rendered")

    verdict = result["verdict"]
    if verdict is None:
        failures.append("the bench gave no verdict")
    elif verdict == "PASS" and failures:
        failures.append("the bench passed while its result lines did not")
    elif verdict == "FAIL" and not failures:
        failures.append("the bench failed with every result line clean")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL from unknown state through resets in traffic.")
    parser.add_argument("output", nargs="?", default="build/checks")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATION_COMMAND"),
                        help="simulator command and options, before --top")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--trace", action="store_true", help="dump every signal to xcheck.vcd in the output folder")
    args = parser.parse_args()

    started = time.time()
    folder = os.path.abspath(args.output)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "xcheck_sim.log")
    failures = []
    result = None
    try:
        if not args.simulator:
            raise CheckError("no simulator command (--simulator or SIMULATION_COMMAND)")
        for model in args.models + [BENCH]:
            if not os.path.isfile(model):
                raise CheckError(f"no model file {model}")
        files = design_files(folder, args.patch)
        command = shlex.split(args.simulator) + ["--top", BENCH_TOP] + args.models + files + [BENCH]
        if args.trace:
            command.append("+xcheck_trace")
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
        result = read_log(log)
        failures += judge(result)
    except CheckError as error:
        failures.append(f"cannot run: {error}")

    # Summary
    lines = [f"xcheck rtl {'patched by ' + args.patch if args.patch else 'as described'}"]
    if result:
        if result["resets"]:
            resets = result["resets"]
            lines.append("xcheck resets " + " ".join(f"{name} {count}" for name, count in zip(RESET_KINDS, resets))
                         + f", {resets[6]} of {resets[5]} ends with samples and feedback offered, "
                         f"{resets[7]} in an epoch, {resets[8]} in an AXI access")
        if result["axi"]:
            axi = result["axi"]
            lines.append(f"xcheck axi writes {axi[0]} reads {axi[1]} okay {axi[2]} slverr {axi[3]} lost {axi[5]}, "
                         f"first access at most {axi[7]} cycles after a reset end")
        if result["samples"]:
            samples = result["samples"]
            lines.append(f"xcheck samples core {samples[0]} axi {samples[1]} frames {samples[2]}")
        lines.append(f"{'output':<16} {'unknown':>8} {'in reset':>9} {'off reset':>10}")
        for name in OUTPUTS:
            unknown, _, held, wrong, _ = result["outputs"].get(name, ("-", 0, "-", "-", 0))
            lines.append(f"{name:<16} {unknown:>8} {held:>9} {wrong:>10}")
        for name in RESPONSES:
            seen, unknown, _, held, wrong = result["responses"].get(name, ("-", "-", 0, "-", "-"))
            lines.append(f"{name:<16} {unknown:>8} {held:>9} {wrong:>10}   of {seen} valid samples")
        lines.append(f"{'port':<16} {'taken':>8} {'in reset':>9}")
        for name in PORTS:
            taken, in_reset = result["ports"].get(name, ("-", "-"))
            lines.append(f"{name:<16} {taken:>8} {in_reset:>9}")
        lines += result["traces"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"xcheck {'FAIL' if failures else 'PASS'} in {time.time() - started:.1f} s")
    with open(os.path.join(folder, "xcheck.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
