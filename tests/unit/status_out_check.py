#!/usr/bin/env python3
"""Runs the self-checking status_out_tb: alert latches, pins, sticky bits, watchdogs and service time,
once in functional mode and once with test_mode high, which opens every clock gate."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import simulator  # noqa: E402

TOP = "status_out_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=str(ROOT / "build/unit/status_out"))
    parser.add_argument("--status-out", default=str(ROOT / "rtl/status_out.sv"),
                        help="status_out source to test, rtl/status_out.sv by default")
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    cells = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sources = [ROOT / "tests/unit/status_out_tb.sv", pathlib.Path(options.status_out),
               ROOT / "rtl/status_service.sv", ROOT / "rtl/status_watchdog.sv", ROOT / "rtl/vimba_clock_gate.sv"]
    libraries = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for path in sources + libraries:
        if not path.exists():
            print(f"FAIL {TOP}: missing {path}")
            return 1

    results = []
    for name, plusargs in (("functional", []), ("test_mode", ["+test_mode"])):
        command = simulator.command(TOP, sources, plusargs, seed=options.seed, libraries=libraries)
        start = time.time()
        try:
            result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {TOP}: simulator did not run: {error}")
            return 1
        log = result.stdout + result.stderr
        log_path = build / f"{TOP}_{name}.log"
        log_path.write_text(log)

        errors = [line for line in log.splitlines() if "error" in line.lower() or "fatal" in line.lower()]
        for line in errors[:20]:
            print(line)
        summary = re.search(rf"^{TOP}: (\d+) passed, (\d+) failed", log, re.M)
        passed = result.returncode == 0 and summary and int(summary[2]) == 0 and int(summary[1]) > 0
        status = summary[0] if summary else "no summary line"
        print(f"{'PASS' if passed else 'FAIL'} {status} ({name}, seed {options.seed}, {time.time() - start:.1f} s, "
              f"exit {result.returncode}); log in {log_path}")
        results.append(passed)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
