#!/usr/bin/env python3
"""Runs the self-checking ring and MBIST unit benches in the four-state simulator, the ring bench also
with test_mode high, which opens every clock gate."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import simulator  # noqa: E402

SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
BUILD = ROOT / "build/unit/control"

RING = ["tests/unit/ring_tb.sv", "rtl/ring_if.sv", "rtl/ring_shift.sv", "rtl/ring_regs.sv", "rtl/ring_crc.sv",
        "rtl/ring_crossing.sv", "rtl/ring_bridge.sv", "rtl/vimba_sync.sv", "rtl/vimba_clock_gate.sv"]
MBIST = ["tests/unit/mbist_tb.sv", "rtl/mbist_ctrl.sv", "rtl/vimba_sram_2p512x32.sv", "rtl/vimba_sram_2p256x32.sv",
         "rtl/vimba_sram_1p64x64.sv", "rtl/vimba_sram_1p256x64.sv"]
MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def substitute(sources, replacements):
    by_name = {path.name: path.resolve() for path in replacements}
    return [by_name.get(path.name, path) for path in sources]


def run(build, top, sources, defines=(), libraries=(), plusargs=(), name=None):
    name = name or top
    command = simulator.command(top, sources, plusargs, defines=defines, libraries=libraries)
    result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (build / f"{name}.log").write_text(log)
    summary = re.search(rf"^{top}: .*?(\d+) passed, (\d+) failed", log, re.M)
    if result.returncode != 0 or not summary or int(summary[2]) != 0 or int(summary[1]) == 0:
        errors = [line for line in log.splitlines() if "error" in line.lower()]
        for line in errors[:20]:
            print(f"  {line}")
        print(f"FAIL {name} (exit {result.returncode}); see {build / (name + '.log')}")
        return False
    print(f"PASS {summary[0]}" + ("" if name == top else f" ({name})"))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=BUILD)
    parser.add_argument("--rtl", type=pathlib.Path, action="append", default=[], metavar="FILE",
                        help="simulate FILE in place of the source of the same name")
    options = parser.parse_args()

    ring = [ROOT / name for name in RING]
    mbist = [ROOT / name for name in MBIST] + [SRAM / name for name in MODELS]
    known = {path.name for path in ring + mbist}
    for path in options.rtl:
        if path.name not in known or not path.is_file():
            parser.error(f"{path} replaces no source of these benches")
        print(f"using {path} in place of {path.name}")
    ring = substitute(ring, options.rtl)
    mbist = substitute(mbist, options.rtl)

    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    cells = [CELLS / "sg13g2_stdcell.v", CELLS / "sg13g2_udp.v"]
    results = [run(build, "ring_tb", ring, libraries=cells),
               run(build, "ring_tb", ring, libraries=cells, plusargs=["+test_mode"], name="ring_tb_test_mode"),
               run(build, "mbist_tb", mbist, defines=["FUNCTIONAL"])]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
