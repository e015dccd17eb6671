# Directed benches on the whole slice

import argparse
import shutil
import subprocess
from pathlib import Path

import simulation
from simulation import CheckError, ROOT, say

NEIGHBOURS = ROOT / "tests/cases/slice_neighbours.sv"


def arguments(work, period=False):
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL sources")
    parser.add_argument("--rtl-patch", type=Path, help="bad input: a patch applied to a copy of the RTL folder")
    if period:
        parser.add_argument("--period-ns", type=float, default=1.0, help="core_clk period")
    parser.add_argument("--work", type=Path, default=ROOT / "build/simchecks" / work)
    parser.add_argument("--must-fail", help="pattern of the failure that the bad input must give")
    parser.add_argument("--timeout", type=int, default=300)
    return parser.parse_args()


def patched_rtl(check, folder, patch, work):
    """Copy an RTL folder and apply a patch, written against rtl/, to the copy."""
    if not patch.is_file():
        raise CheckError(f"patch {patch} is missing")
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(folder, copy / "rtl")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                            cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch.name} does not apply to a copy of {folder}\n{result.stdout}")
    say(check, f"bad input {patch.name} applied to a copy of {folder}")
    return copy / "rtl"


def rtl_files(check, arguments):
    """The RTL of the run, package first, with the models that the RTL instantiates."""
    folder = arguments.rtl
    if not folder.is_dir():
        raise CheckError(f"RTL folder {folder} is missing")
    if arguments.rtl_patch:
        folder = patched_rtl(check, folder, arguments.rtl_patch, arguments.work)
    package = folder / "its_pkg.sv"
    top = folder / "fujairah_its.sv"
    for path in (package, top):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    others = sorted(path for path in folder.glob("*.sv") if path != package)
    say(check, f"RTL {simulation.shown(folder)}: {len(others) + 1} sources")
    return [package] + others + simulation.macro_models() + [simulation.SEQUENTIAL_MODELS]


def run(check, arguments, bench, plusargs, pass_line, fail_pattern, neighbours=True):
    """Simulate a bench on the whole slice and return its verdict."""
    arguments.work.mkdir(parents=True, exist_ok=True)
    benches = ([NEIGHBOURS] if neighbours else []) + [bench]
    for path in benches:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    files = rtl_files(check, arguments) + benches
    top = bench.stem
    log = arguments.work / f"{top}.log"
    status, output = simulation.simulate(check, arguments.simulator, files, top, log, plusargs,
                                         timeout=arguments.timeout)
    for line in output.splitlines():
        if line.startswith("["):
            say(check, f"  {line}")
    return simulation.verdict(check, status, output, pass_line, fail_pattern)
