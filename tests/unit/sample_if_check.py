#!/usr/bin/env python3
"""Runs the self-checking sample_if_tb for a number of seeds."""

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import simulator  # noqa: E402

RTL = [
    "rtl/sample_if.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_receiver.sv",
    "rtl/vimba_sync.sv",
    "rtl/vimba_reset_sync.sv",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--build", default=str(ROOT / "build/samplepath/sample_if"))
    options = parser.parse_args()

    cells = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / "tests/unit/sample_if_tb.sv")] + [str(ROOT / name) for name in RTL]
    sources += ["-v", str(cells / "sg13g2_stdcell.v"), "-v", str(cells / "sg13g2_udp.v")]

    failed = 0
    for seed in range(1, options.seeds + 1):
        start = time.time()
        command = simulator.command("sample_if_tb", sources, seed=seed, timescale="1ns/1ps")
        result = subprocess.run(command, cwd=build, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (build / f"sim_{seed}.log").write_text(log)
        passed = result.returncode == 0 and "PASS sample_if" in log and "ERROR" not in log
        if not passed:
            failed += 1
            print("\n".join(line for line in log.splitlines() if "ERROR" in line or "error" in line)[:2000])
        print(f"{'PASS' if passed else 'FAIL'} sample_if seed {seed}: {time.time() - start:.1f} s")
    print(f"{options.seeds - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
