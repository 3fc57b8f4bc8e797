#!/usr/bin/env python3
"""Datapath unit tests in Verilator."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"

PRIMITIVE_SOURCES = [
    "ccu_fp_round.sv",
    "ccu_fp_add.sv",
    "ccu_fp_mul.sv",
    "ccu_fp_recip.sv",
    "ccu_fp_sqrt.sv",
    "ccu_fp32_round.sv",
    "ccu_fp32_sub.sv",
]

DATAPATH_SOURCES = [
    "ccu_pkg.sv",
    "ccu_clock_gate.sv",
    "ccu_delay.sv",
    *PRIMITIVE_SOURCES,
    "ccu_fp_scale.sv",
    "ccu_fp_less.sv",
    "ccu_fp_floor.sv",
    "ccu_fp_from_snorm.sv",
    "ccu_camera_sub.sv",
    "ccu_cone.sv",
    "ccu_view.sv",
    "ccu_project.sv",
    "ccu_rect.sv",
    "ccu_datapath.sv",
]

# the clock gate model is a latch, the package and the constant banks are used in part
DATAPATH_WAIVERS = ["LATCH", "UNUSEDPARAM", "UNUSEDSIGNAL"]

OPERATIONS = ["recip", "sqrt", "add", "mul", "mul_integer", "fp32_round", "fp32_sub"]

# a multiplier for small integers leaves the low fraction bits of b unread
PRIMITIVE_WAIVERS = ["UNUSEDSIGNAL"]

SUMMARY = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$", re.MULTILINE)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    return result.returncode


def verilate(top, sources, folder, threads, waivers=()):
    log = folder / f"{top}.build.log"
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "-Wall", "-Wno-DECLFILENAME",
        *[f"-Wno-{waiver}" for waiver in waivers],
        "--top-module", top, "-Mdir", str(folder / f"obj_{top}"),
        *[str(path) for path in sources],
    ]
    if run(command, log) != 0:
        print(f"FAIL build of {top}, see {log}")
        return None
    return folder / f"obj_{top}" / f"V{top}"


def check(name, command, log):
    """Run one simulation; pass only on its own summary line with no failure."""
    code = run(command, log)
    match = SUMMARY.search(log.read_text())
    if code != 0 or match is None:
        print(f"FAIL {name}: exit {code}, no summary line, see {log}")
        return False
    passed, failed = int(match.group(2)), int(match.group(3))
    if failed or passed == 0:
        print(f"FAIL {name}: {passed} passed, {failed} failed, see {log}")
        return False
    print(f"ok   {name}: {passed} vectors")
    return True


def primitives(arguments, folder):
    binary = verilate("tb_primitives", [RTL / name for name in PRIMITIVE_SOURCES]
                      + [HERE / "tb_primitives.sv"], folder, arguments.threads, PRIMITIVE_WAIVERS)
    if binary is None:
        return [False]
    results = []
    for operation in OPERATIONS:
        vectors = folder / f"{operation}.hex"
        command = [sys.executable, str(HERE / "primitives.py"), operation, str(vectors),
                   "--count", str(arguments.count), "--seed", str(arguments.seed)]
        if arguments.corrupt == operation:
            command.append("--corrupt")
        if run(command, folder / f"{operation}.vectors.log") != 0:
            print(f"FAIL vectors of {operation}")
            results.append(False)
            continue
        count = sum(1 for _ in vectors.open())
        results.append(check(operation, [str(binary), f"+op={operation}", f"+vectors={vectors}",
                                         f"+count={count}"], folder / f"{operation}.sim.log"))
    return results


def corrupt(vectors):
    """Flip the lowest depth bit of the middle vector."""
    lines = vectors.read_text().splitlines(keepends=True)
    index = len(lines) // 2
    lines[index] = lines[index][:-2] + f"{int(lines[index][-2], 16) ^ 1:x}\n"
    vectors.write_text("".join(lines))


def datapath(arguments, folder):
    model = folder / "datapath.hex"
    burst = folder / "burst.hex"
    generators = [
        ("model", [ROOT / "model" / "dump_datapath_vectors.py", model]),
        ("burst", [HERE / "burst_vectors.py", burst]),
    ]
    for name, (script, output) in generators:
        command = [sys.executable, str(script), str(output), "--count", str(arguments.datapath_count),
                   "--seed", str(arguments.seed)]
        log = folder / f"{name}.vectors.log"
        if not script.exists() or run(command, log) != 0:
            print(f"FAIL {name} vectors, see {log}")
            return [False]
    if arguments.corrupt == "datapath":
        corrupt(model)

    binary = verilate("tb_datapath", [RTL / name for name in DATAPATH_SOURCES]
                      + [ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.v", HERE / "tb_datapath.sv"],
                      folder, arguments.threads, DATAPATH_WAIVERS)
    if binary is None:
        return [False]

    runs = [
        ("datapath model vectors, random stall", model, 30, 10),
        ("datapath shared constants, random stall", burst, 30, 10),
        ("datapath shared constants, no stall", burst, 0, 0),
    ]
    results = []
    for index, (name, vectors, stall, idle) in enumerate(runs):
        results.append(check(name, [str(binary), f"+vectors={vectors}", f"+seed={arguments.seed}",
                                    f"+stall={stall}", f"+idle={idle}"],
                             folder / f"datapath{index}.sim.log"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "datapath")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--count", type=int, default=300000, help="random vectors per primitive")
    parser.add_argument("--datapath-count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=["primitives", "datapath"])
    parser.add_argument("--corrupt", choices=OPERATIONS + ["datapath"],
                        help="flip one expected bit to see the check fail")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        print("datapath: 0 passed, 1 failed")
        return 1
    arguments.build.mkdir(parents=True, exist_ok=True)

    results = []
    if arguments.only != "datapath":
        results += primitives(arguments, arguments.build)
    if arguments.only != "primitives":
        results += datapath(arguments, arguments.build)

    passed = sum(results)
    print(f"datapath: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
