#!/usr/bin/env python3
"""Build the cpm_rx testbench in Verilator and run every bench run, as sign-off does."""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Same runs as the bench entry of design.json, used where that file has none yet.
DEFAULT_PLUSARGS = [
    "+test=workload", "+test=random", "+test=stalls", "+test=commits", "+test=malformed",
    "+test=iterations", "+test=fullscale", "+test=reset_core", "+test=reset_reg",
    "+test=reset_both", "+test=regs", "+test=phases",
]

# Kit simulation models that sign-off adds by itself; local runs add them here.
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def kit_models():
    models = []
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    for name in SRAM_MODELS:
        path = os.path.join(sram_dir, name)
        if not os.path.exists(path):
            sys.exit(f"missing kit model {path}")
        models.append(path)
    cells = os.path.join(ROOT, "sim/kit_cells.sv")
    if os.path.exists(cells):
        models.append(cells)
    return models


def load_design(path):
    if not os.path.exists(path):
        return {}
    with open(path) as handle:
        return json.load(handle)


def clock_period(design):
    clocks = design.get("clocks") or []
    return clocks[0]["period_ns"] if clocks else 8


def build(args, design, build_dir):
    bench = design.get("bench") or {}
    rtl = args.rtl if args.rtl else [os.path.join(ROOT, f) for f in design.get("files") or []]
    if not rtl:
        sys.exit("no RTL files: give design.json or --rtl")
    bench_files = [os.path.join(ROOT, f) for f in bench.get("files") or ["tb/cpm_rx_tb.sv"]]
    includes = (design.get("inc") or []) + (bench.get("inc") or ["tb"])
    defines = (design.get("defines") or []) + (bench.get("defines") or [])
    models = [] if args.no_kit_models else kit_models()

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench.get("top", "cpm_rx_tb"), "--timescale", bench.get("timescale", "1ns/1ps"),
               "-j", str(args.threads), "-Mdir", build_dir, "-o", "bench"]
    command += args.verilator_args.split()
    command += [f"-I{os.path.join(ROOT, d)}" for d in includes]
    command += [f"-D{d}" for d in defines]
    command += models + rtl + bench_files
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build_dir, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        sys.exit(f"build failed ({build_dir}/build.log)")
    print(f"built in {time.time() - start:.0f} s")
    return os.path.join(build_dir, "bench")


def verdict(output, returncode):
    # Verilator's own report lines start with "- "; the bench's last line must be BENCH PASS.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not failed:
        return True, ""
    reason = failed[0] if failed else (lines[-1] if lines else f"exit {returncode}")
    return False, reason


def run_one(binary, plusargs, extra, period, log_dir, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [binary] + plusargs.split() + extra.split() + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output, returncode = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, returncode = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or ""), -1
        output += f"\ntimed out after {timeout} s\n"
    seconds = time.time() - start
    with open(os.path.join(log_dir, name.replace("/", "_") + ".log"), "w") as handle:
        handle.write(output)
    passed, reason = verdict(output, returncode)
    figures = [line for line in output.splitlines() if line.startswith("FIGURE ")]
    return name, passed, reason, seconds, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of those of design.json")
    parser.add_argument("--no-kit-models", action="store_true", help="leave out the SRAM and cell models")
    parser.add_argument("--only", nargs="*", help="runs whose plusargs contain one of these words")
    parser.add_argument("--all-runs", action="store_true", help="every run of the bench, whatever design.json lists")
    parser.add_argument("--plusargs", default="", help="added to every run, for example +cases=DIR")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build/bench/verilator"))
    parser.add_argument("--no-build", action="store_true", help="run the bench built last time")
    parser.add_argument("--verilator-args", default="", help="more build options, for example --x-initial unique")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = load_design(args.design)
    os.makedirs(args.build_dir, exist_ok=True)
    binary = os.path.join(args.build_dir, "bench") if args.no_build else build(args, design, args.build_dir)
    runs = (design.get("bench") or {}).get("plusargs") or DEFAULT_PLUSARGS
    if args.all_runs:
        runs = DEFAULT_PLUSARGS
    if args.only:
        runs = [run for run in runs if any(word in run for word in args.only)]
    log_dir = os.path.join(args.build_dir, "logs")
    os.makedirs(log_dir, exist_ok=True)

    period = clock_period(design)
    results = []
    total = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run_one, binary, run, args.plusargs, period, log_dir, args.timeout) for run in runs]
        for job in jobs:
            name, passed, reason, seconds, figures = job.result()
            total += seconds
            results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {name:<28} {seconds:6.1f} s  {' '.join(figures)} {reason}".rstrip())
    print(f"run time {total:.1f} s in all (logs in {log_dir})")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) and results else 1


if __name__ == "__main__":
    sys.exit(main())
