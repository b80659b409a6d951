#!/usr/bin/env python3
# =============================================================================
# flat_levels.py : flat timing and clock latency over every mode and corner
# =============================================================================

import argparse
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SKEW_SHARE = 0.02
SKEW_FLOOR_NS = 0.3
ROLE_PREFIX = {"slow": "slow", "typical": "typ", "fast": "fast"}


def fail(check, message):
    print(f"{check} FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Sign-off configuration
# -----------------------------------------------------------------------------

def read_config(path):
    """The configuration with its included files, lists joined."""
    merged = {}
    pending = [Path(path)]
    while pending:
        part = tomllib.loads(pending.pop(0).read_text())
        if "include" in part:
            pending.append(Path(part.pop("include")))
        for key, value in part.items():
            if isinstance(value, list) and isinstance(merged.get(key), list):
                merged[key] += value
            elif isinstance(value, dict) and isinstance(merged.get(key), dict):
                merged[key] = {**merged[key], **value}
            else:
                merged[key] = value
    return merged


def expand(text, variables):
    text = text.replace("$PDK_ROOT", os.environ.get("PDK_ROOT", "$PDK_ROOT"))
    return re.sub(r"\$(\w+)", lambda found: variables.get(found.group(1), found.group(0)), text)


def kit_macro_lib(name, role):
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    found = sorted(kit.glob(f"*/lib/{name}_{ROLE_PREFIX[role]}_*.lib"))
    return found[0] if len(found) == 1 else None


def sessions(config, block, check):
    """Mode, corner, SDC files and Liberty files of every timing session."""
    variables = config.get("vars", {})
    corners = config.get("corner", [])
    if not config.get("mode") or not corners:
        fail(check, "the configuration names no mode or no corner")
    jobs = []
    for mode in config["mode"]:
        for corner in corners:
            if mode.get("corners") and corner["name"] not in mode["corners"]:
                continue
            libraries = [Path(expand(library, variables)) for library in corner["lib"]]
            for macro in config.get("macro", []):
                if macro["name"] == block:
                    continue
                if "lib" in macro:
                    libraries.append(Path(expand(macro["lib"][corner["role"]], variables)))
                else:
                    library = kit_macro_lib(macro["name"], corner["role"])
                    if library is None:
                        fail(check, f"no {corner['role']} Liberty of {macro['name']} in the kit")
                    libraries.append(library)
            sdc = [Path(file) for file in mode["sdc"]]
            jobs.append((mode["name"], corner["name"], sdc, libraries))
    return jobs


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def report_timing(results):
    print(f"{'mode':<8} {'corner':<18} {'setup ns':>9} {'hold ns':>9} {'crossing setup':>15} {'crossing hold':>14}"
          f" {'no RC':>7} {'partial RC':>11}")
    failed = False
    for (mode, corner), rows in results.items():
        value = dict(row.split("\t") for row in rows)
        setup, hold = float(value["setup"]), float(value["hold"])
        bare, partial = int(value["unannotated"]), int(value["partially_unannotated"])
        failed |= setup < 0 or hold < 0 or bare > 0
        crossing = [f"{float(value[key]):.4f}" if value.get(key) else "-" for key in ("boundary_setup", "boundary_hold")]
        print(f"{mode:<8} {corner:<18} {setup:>9.4f} {hold:>9.4f} {crossing[0]:>15} {crossing[1]:>14} {bare:>7} {partial:>11}")
    return failed


def spread_line(label, latencies):
    return (f"  {label:<22} {len(latencies):>6} {min(latencies):>8.4f} {statistics.mean(latencies):>8.4f} "
            f"{max(latencies):>8.4f} {max(latencies) - min(latencies):>8.4f}")


def report_skew(results, top, block):
    failed = False
    for (mode, corner), rows in results.items():
        clocks = defaultdict(list)
        periods = {}
        for row in rows:
            clock, period, level, register, latency, port = row.split("\t")
            periods[clock] = float(period)
            name = top if level == "top" else f"{block} ({level})"
            clocks[clock].append((name, register, float(latency), port == "1"))
        print(f"{mode} {corner}")
        print(f"  {'level':<22} {'regs':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'spread':>8}")
        for clock, registers in sorted(clocks.items()):
            print(f" clock {clock}, period {periods[clock]:g} ns")
            for name in sorted({entry[0] for entry in registers}):
                print(spread_line(name, [entry[2] for entry in registers if entry[0] == name]))
            latencies = [entry[2] for entry in registers]
            print(spread_line("combined", latencies))
            mean = statistics.mean(latencies)
            bound = max(SKEW_SHARE * periods[clock], SKEW_FLOOR_NS)
            at_ports = [(abs(entry[2] - mean), entry[1], entry[2]) for entry in registers if entry[3]]
            if not at_ports:
                print("  no port register on this clock")
                continue
            offset, register, latency = max(at_ports)
            over = sum(entry[0] > bound for entry in at_ports)
            verdict = "over" if offset > bound else "within"
            failed |= offset > bound
            print(f"  port registers {len(at_ports)}, worst {register} at {latency:.4f} ns, "
                  f"{offset:.4f} ns from the mean, {verdict} {bound:.3f} ns ({over} over)")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["timing", "skew"], required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--block", help="partition as NAME=RUN, its sign-off output folder")
    parser.add_argument("--script", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    check = "FLAT TIMING" if args.check == "timing" else "CLOCK SKEW"

    config = read_config(args.config)
    top = Path(args.config).stem
    if "design" in config:
        top = json.loads(Path(config["design"]).read_text())["top"]
    top_run = Path(args.top_run)
    block, block_run = (args.block.split("=", 1) + [""])[:2] if args.block else ("", "")
    jobs = sessions(config, block, check)

    # Every input must be there before any session starts
    needed = [top_run / "layout" / "final.v", Path(args.script)]
    needed += [top_run / "parasitics" / f"{corner}.spef" for _, corner, _, _ in jobs]
    if block:
        needed += [Path(block_run) / "layout" / "final.v"]
        needed += [Path(block_run) / "parasitics" / f"{corner}.spef" for _, corner, _, _ in jobs]
    for _, _, sdc, libraries in jobs:
        needed += sdc + libraries
    missing = sorted({str(path) for path in needed if not path.exists()})
    if missing:
        for path in missing:
            print(f"missing {path}")
        fail(check, f"{len(missing)} input files are missing (is every level routed and signed off?)")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = {}
    for mode, corner, sdc, libraries in jobs:
        stem = out / f"{mode}_{corner}"
        environment = dict(os.environ,
                           FLAT_TOP=top,
                           FLAT_NETLISTS=" ".join(str(path) for path in
                                                  [top_run / "layout" / "final.v"]
                                                  + ([Path(block_run) / "layout" / "final.v"] if block else [])),
                           FLAT_LIBS=" ".join(str(path) for path in libraries),
                           FLAT_SPEF=str(top_run / "parasitics" / f"{corner}.spef"),
                           FLAT_BLOCK=block,
                           FLAT_BLOCK_SPEF=str(Path(block_run) / "parasitics" / f"{corner}.spef") if block else "",
                           FLAT_SDC=" ".join(str(path) for path in sdc),
                           FLAT_RESULTS=f"{stem}.tsv")
        Path(f"{stem}.tsv").unlink(missing_ok=True)
        with open(f"{stem}.log", "w") as log:
            done = subprocess.run(shlex.split(args.timer) + [args.script], env=environment,
                                  stdout=log, stderr=subprocess.STDOUT)
        text = Path(f"{stem}.log").read_text()
        if done.returncode or not Path(f"{stem}.tsv").exists():
            print("\n".join(text.splitlines()[-15:]))
            fail(check, f"the session of {mode} at {corner} ended without results (log {stem}.log)")
        copies = re.search(r"^partition copies: (\d+)", text, re.MULTILINE)
        if block and (not copies or copies.group(1) == "0"):
            fail(check, f"no copy of {block} was read in {mode} at {corner}")
        rows = Path(f"{stem}.tsv").read_text().splitlines()
        if not rows:
            fail(check, f"the session of {mode} at {corner} gave no result rows")
        results[(mode, corner)] = rows

    print(f"{top} from {top_run}" + (f", {block} from {block_run} in {copies.group(1)} places" if block else ""))
    if args.check == "timing":
        failed = report_timing(results)
    else:
        failed = report_skew(results, top, block)
    if failed:
        fail(check, "see the rows above")
    print(f"{check} PASS")


if __name__ == "__main__":
    main()
