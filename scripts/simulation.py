"""Simulation runs of the project's own checks."""

import os
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
MACRO_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", f"{name}.v") for name in
                ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                 "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist")]

# The SRAM models are read in their functional form, without their timing checks
DEFINES = ["FUNCTIONAL"]


class SimulationError(Exception):
    """A simulation that could not be run to its end."""


def run(kind, top, sources, out, name, threads, timeout, report):
    """Simulate the sources and give the exit code and the log's lines."""
    missing = [path for path in CELL_MODELS + MACRO_MODELS + sources if not os.path.isfile(path)]
    if missing:
        raise SimulationError(f"missing file {missing[0]}")
    file_list = os.path.join(out, f"{name}.f")
    log = os.path.join(out, f"{name}.log")
    with open(file_list, "w") as handle:
        handle.writelines(f"+define+{define}\n" for define in DEFINES)
        handle.writelines(f"{os.path.abspath(path)}\n" for path in CELL_MODELS + MACRO_MODELS + sources)
    report(f"simulating {name}, log in {log}")
    start = time.time()
    try:
        result = subprocess.run([os.path.join(ROOT, "tools", "simulate.sh"), kind, top, file_list, log],
                                env=dict(os.environ, THREADS=str(threads)), timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{name} passed its time-out of {timeout} s")
    report(f"{name} ended with exit code {result.returncode} after {time.time() - start:.0f} s")
    if not os.path.isfile(log):
        raise SimulationError(f"{name} wrote no log")
    with open(log, errors="replace") as handle:
        return result.returncode, handle.read().splitlines()


def rewire(text, instance, pin, value):
    """Connect one pin of a netlist instance to another net or a constant."""
    boundary = r"\s" if instance.startswith("\\") else r"\b"
    match = re.search(r"\n\s*\w+\s+" + re.escape(instance) + boundary + r"\s*\([^;]*;", text)
    if not match:
        raise SimulationError(f"instance {instance} not found in the netlist's text")
    if value.startswith("\\"):
        value += " "
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({value})", match.group(0))
    if count != 1:
        raise SimulationError(f"pin {pin} of {instance} not found in the netlist's text")
    return text[:match.start()] + changed + text[match.end():]
