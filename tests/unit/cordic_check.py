#!/usr/bin/env python3
"""Runs cordic_tb against the model's cordic() on small, zero, axis and random vectors."""

import argparse
import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import simulator  # noqa: E402
sys.path.insert(0, os.path.join(ROOT, "model"))

import tracking as model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "cordic")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")


def vectors(seed):
    rng = random.Random(seed)
    # the zero vector and every vector with one component zero and the other
    # a single set bit, so that each bit of the zero test is seen alone
    found = [(0, 0)]
    for bit in range(29):
        for value in (1 << bit, -(1 << bit)):
            found += [(value, 0), (0, value)]
    found += [(-1, 0), (0, -1), (-1, -1), (1, 1)]
    for _ in range(300):
        size = rng.randrange(1, 30)
        found.append((rng.randrange(-(1 << (size - 1)), 1 << (size - 1)),
                      rng.randrange(-(1 << (size - 1)), 1 << (size - 1))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", metavar="FILE", help="simulate FILE in place of tracking_cordic.sv")
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)

    path = os.path.join(build, "vectors.hex")
    with open(path, "w") as handle:
        for x, y in vectors(options.seed):
            angle, _, _ = model.cordic(x, y)
            handle.write(f"{(x & (2**30 - 1)) << 2:08x}{(y & (2**30 - 1)) << 2:08x}{angle & 0xFFFF:08x}\n")

    cordic = os.path.abspath(options.rtl) if options.rtl else os.path.join(ROOT, "rtl", "tracking_cordic.sv")
    if options.rtl:
        print(f"using {cordic} in place of tracking_cordic.sv")
    sources = [os.path.join(ROOT, "tests", "unit", "cordic_tb.sv"), cordic,
               os.path.join(ROOT, "rtl", "vimba_clock_gate.sv")]
    libraries = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    for name in sources + libraries:
        if not os.path.isfile(name):
            print(f"missing {name}")
            return 1
    command = simulator.command("cordic_tb", sources, [f"+vectors={path}"], defines=["FUNCTIONAL"],
                                libraries=libraries)
    start = time.time()
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"simulator did not run: {error}")
        return 1
    output = result.stdout + result.stderr
    with open(os.path.join(build, "cordic_tb.log"), "w") as handle:
        handle.write(output)
    for line in [line for line in output.splitlines() if "MISMATCH" in line][:20]:
        print(line)
    summary = [line for line in output.splitlines() if line.startswith("cordic_tb:")]
    print("\n".join(summary) if summary else "no summary line")
    print(f"simulation {time.time() - start:.1f} s, exit {result.returncode}")
    passed = result.returncode == 0 and summary and summary[-1].endswith(" 0 failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
