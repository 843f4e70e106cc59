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

# Top-level parameters of the RTL and the lines of the bench that follow them
TOP_MODULE       = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
TOP_PARAMETER    = r"\bparameter\s+int\s+{}\s*=\s*(\d+)"
BENCH_CHANNELS   = re.compile(r"^(\s*localparam int\s+CHANNELS\s*=\s*)(\d+)(;)", re.M)
BENCH_SCAN       = re.compile(r"^(\s*logic \[)(\d+)(:0\]\s+scan_(?:in|out);)", re.M)
BENCH_DUT        = re.compile(r"^(\s*)([A-Za-z_]\w*)( dut \(\.\*\);)", re.M)
BENCH_ENABLE     = re.compile(r"(make_access\(1'b1, 12'h008, 32'h)([0-9A-Fa-f_]+)(\))")


class CheckError(Exception):
    pass


def design_files(folder, patches):
    """RTL files of the design description and the file of its top, from a patched copy when patches are given.

    A patch that renames, adds or removes a file changes the list to match, as the derivative's patch renames
    the top."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        description = json.load(handle)
    files = description["files"]
    top = top_file(files, description["top"])
    if not patches:
        return [os.path.join(ROOT, name) for name in files], os.path.join(ROOT, top)

    copy = os.path.join(folder, "rtl_copy")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(copy, name))
    for patch in patches:
        with open(patch) as handle:
            applied = subprocess.run(["patch", "-p1", "-d", copy, "--forward", "--batch"], stdin=handle,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            raise CheckError(f"patch {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
        for old, new in file_moves(patch):
            if old is None:
                files.append(new)
                continue
            if old not in files:
                continue
            if new is None:
                files.remove(old)
            else:
                files[files.index(old)] = new
            if top == old:
                top = new
    if top is None:
        raise CheckError("the patches remove the top file")
    missing = [name for name in files if not os.path.isfile(os.path.join(copy, name))]
    if missing:
        raise CheckError(f"the patched copy has no {missing[0]}")
    return [os.path.join(copy, name) for name in files], os.path.join(copy, top)


def top_file(files, module):
    for name in files:
        with open(os.path.join(ROOT, name)) as handle:
            if module in TOP_MODULE.findall(handle.read()):
                return name
    raise CheckError(f"no RTL file holds the module {module}")


def file_moves(patch):
    """(old, new) names of every file of a patch whose name changes, None for a file added or removed."""
    moves = []
    with open(patch) as handle:
        lines = handle.read().splitlines()
    for first, second in zip(lines, lines[1:]):
        if not (first.startswith("--- ") and second.startswith("+++ ")):
            continue
        old, new = (line[4:].split("\t")[0].strip() for line in (first, second))
        old, new = (None if name == "/dev/null" else name.split("/", 1)[1] for name in (old, new))
        if old != new:
            moves.append((old, new))
    return moves


def bench_for(top, folder):
    """The bench, or a copy of it in the output folder set to the top's name, channels and scan chains."""
    with open(top) as handle:
        source = handle.read()
    modules = TOP_MODULE.findall(source)
    values = [re.search(TOP_PARAMETER.format(name), source) for name in ("CHANNELS", "SCAN_CHAINS")]
    if len(modules) != 1 or None in values:
        raise CheckError(f"{top} holds no single module with CHANNELS and SCAN_CHAINS")
    module = modules[0]
    channels, chains = (int(value.group(1)) for value in values)

    with open(BENCH) as handle:
        text = handle.read()
    found = [pattern.findall(text) for pattern in (BENCH_CHANNELS, BENCH_SCAN, BENCH_DUT, BENCH_ENABLE)]
    if [len(each) for each in found] != [1, 2, 1, 1]:
        raise CheckError(f"{BENCH}: no single CHANNELS, scan ports, dut and channel enable to set")
    if (int(found[0][0][1]), {int(each[1]) for each in found[1]}, found[2][0][1]) == (channels, {chains - 1}, module):
        return BENCH

    # The bench names the release's top, channels and chain count, so a derivative's RTL gets a copy set to its
    # own, with every channel enabled.
    text = BENCH_CHANNELS.sub(lambda match: f"{match.group(1)}{channels}{match.group(3)}", text)
    text = BENCH_SCAN.sub(lambda match: f"{match.group(1)}{chains - 1}{match.group(3)}", text)
    text = BENCH_DUT.sub(lambda match: f"{match.group(1)}{module}{match.group(3)}", text)
    text = BENCH_ENABLE.sub(lambda match: f"{match.group(1)}{(1 << channels) - 1:08X}{match.group(3)}", text)
    copy = os.path.join(folder, os.path.basename(BENCH))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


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
    parser.add_argument("--patch", action="append", default=[],
                        help="apply this patch to a copy of the RTL first, repeated in order")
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
        files, top = design_files(folder, args.patch)
        bench = bench_for(top, folder)
        command = shlex.split(args.simulator) + ["--top", BENCH_TOP] + args.models + files + [bench]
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
    lines = [f"xcheck rtl {'patched by ' + ' then '.join(args.patch) if args.patch else 'as described'}"]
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
