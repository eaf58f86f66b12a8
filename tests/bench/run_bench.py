#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "unit"))
import mutate  # noqa: E402
BENCH = "tb/sutlej_mdr_tb.sv"
DESIGN_CHECKS = "tests/bench/design_checks.sv"
INSTANCE = "sutlej_mdr dut ("
RUN_SECONDS = 600
JOBS = 4


# simulation models of the SRAM macros and kit cells
def simulation_models():
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.sv"))
    config = ROOT / "signoff" / "sutlej_mdr.toml"
    if config.exists():
        for macro in tomllib.loads(config.read_text()).get("macro", []):
            models += [model for model in macro.get("model", []) if model not in models]
    return models


def default_lanes():
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d)", (ROOT / "rtl" / "sutlej_mdr.sv").read_text())
    if not match:
        sys.exit("cannot find the LANES parameter of sutlej_mdr")
    return int(match.group(1))


def build(design, folder, lanes, replaced=None):
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    files = [str((replaced or {}).get(name, name)) for name in design["files"]]
    files += [model for model in simulation_models() if model not in design["files"]]
    # sign-off's bench may not reach inside the design, so the bound checks are added here only
    bench_files = list(bench["files"]) + [DESIGN_CHECKS]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(JOBS), "--timescale", bench.get("timescale") or "1ns/1ps",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "sim"]

    # the design's default is built as sign-off builds it, the other width from a copy of the bench
    if lanes != default_lanes():
        text = (ROOT / BENCH).read_text()
        if text.count(INSTANCE) != 1:
            sys.exit(f"cannot find '{INSTANCE}' once in {BENCH}")
        copy = folder / Path(BENCH).name
        copy.write_text(text.replace(INSTANCE, f"sutlej_mdr #(.LANES({lanes})) dut ("))
        bench_files = [str(copy) if name == BENCH else name for name in bench_files]
        command.append(f"-GLANES={lanes}")

    command += [f"-I{path}" for path in (design.get("inc") or []) + (bench.get("inc") or [])]
    command += [f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    command += files + bench_files
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build at LANES = {lanes} failed, see {log}")
        return None
    return folder / "obj" / "sim"


# the bound checks' counts follow BENCH PASS, since they are written at the end of the run
def judge(lines):
    own = [line for line in lines if line.strip() and not line.startswith(("- ", "CHECK "))]
    failures = [line for line in own if "BENCH FAIL" in line or "%Error" in line]
    if failures:
        return "FAIL", failures[0]
    if own and own[-1].strip() == "BENCH PASS":
        return "PASS", ""
    return "FAIL", own[-1] if own else "no output"


def run(simulator, folder, plusargs, period):
    name = ",".join(arg.lstrip("+") for arg in plusargs.split())
    log = folder / f"{name}.log"
    command = [str(simulator)] + plusargs.split() + [f"+period_ns={period}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            timed_out = False
        except subprocess.TimeoutExpired:
            timed_out = True
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    verdict, reason = ("FAIL", f"no end after {RUN_SECONDS} s") if timed_out else judge(lines)

    figures = {}
    counts = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, key, value = line.split()
            figures[key] = value
        elif line.startswith("CHECK "):
            words = line.split()
            check = words[1].rsplit(".", 1)[-1]
            for key, value in zip(words[2::2], words[3::2]):
                counts[f"{check}.{key}"] = counts.get(f"{check}.{key}", 0) + int(value)

    # a pass without the counts means the bound checks never reached the end of the run
    if verdict == "PASS" and not counts:
        verdict, reason = "FAIL", "no CHECK line from the bound checks"
    return name, verdict, reason, seconds, figures, counts


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench in Verilator at LANES = 1 and 2.")
    parser.add_argument("out", nargs="?", default="build/bench", help="build folder (default build/bench)")
    parser.add_argument("--lanes", choices=["1", "2", "both"], default="both")
    parser.add_argument("--test", action="append", help="run only this case (repeatable)")
    parser.add_argument("--mutant", help="run on a copy of the RTL with this mutant of tests/unit/mutants.toml "
                        "and compare the outcome with the one listed there")
    args = parser.parse_args()

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if args.test:
        runs = [plusargs for plusargs in runs if any(f"+test={name}" in plusargs.split() for name in args.test)]
    lanes_list = [1, 2] if args.lanes == "both" else [int(args.lanes)]

    # mutated copy of one RTL file
    replaced = {}
    mutant = None
    if args.mutant:
        mutant = mutate.entry(args.mutant)
        if mutant["file"] not in design["files"]:
            sys.exit(f"{args.mutant}: {mutant['file']} is not a design file")
        replaced[mutant["file"]] = mutate.write_copy(mutant, out / "mutant")
        if "lanes" in mutant and args.lanes == "both":
            lanes_list = list(mutant["lanes"])

    failed = 0
    caught = 0
    for lanes in lanes_list:
        folder = out / f"lanes{lanes}"
        simulator = build(design, folder, lanes, replaced)
        if simulator is None:
            failed += 1
            continue
        with ThreadPoolExecutor(max_workers=JOBS) as pool:
            results = list(pool.map(lambda plusargs: run(simulator, folder, plusargs, period), runs))
        total = sum(result[3] for result in results)
        print(f"LANES = {lanes}: {len(results)} runs, {total:.1f} s of simulation")
        for name, verdict, reason, seconds, figures, counts in results:
            shown = " ".join(f"{key}={value}" for key, value in figures.items() if key != "cycles")
            print(f"  {verdict}  {name:32s} {seconds:6.1f} s  {shown}")
            if counts:
                print("        judged " + " ".join(f"{key}={value}" for key, value in counts.items()))
            if reason:
                print(f"        {reason}")
            failed += verdict != "PASS"
            caught += verdict == "FAIL" and mutant is not None and "check" in mutant and f".{mutant['check']}" in reason

    print("all runs passed" if failed == 0 else f"{failed} failed")
    if mutant is None:
        return 1 if failed else 0

    # a mutant meant to break a check must fail on that check's own message in at least one run
    if mutant["expect"] == "PASS":
        met = failed == 0
    else:
        met = caught > 0
    wanted = f"{mutant['expect']} on {mutant['check']}" if "check" in mutant else mutant["expect"]
    shown = f"FAIL on {mutant['check']} in {caught} runs" if caught else ("PASS" if failed == 0 else f"FAIL in {failed} runs")
    print(f"mutant {args.mutant}: expected {wanted}, got {shown}: {'as expected' if met else 'NOT AS EXPECTED'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
