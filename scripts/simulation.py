"""Kit models, file lists and timed runs for the own sign-off simulations."""

import os
import shlex
import subprocess
import time
from pathlib import Path

LEVELS = ("prd_ant", "prd_top")


class CannotRun(Exception):
    """A run that gave no verdict: missing tool or file, crash or time-out."""


def kit_models():
    library = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [
        library / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        library / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        library / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        library / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        library / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        library / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for model in models:
        if not model.exists():
            raise CannotRun(f"no kit model {model}")
    return models


def final_netlists(level, top_netlist=None):
    """The routed netlists that make up a level, the partition's first."""
    netlists = [Path("build/prd_ant/5_final.v")]
    if level == "prd_top":
        netlists.append(Path(top_netlist or "build/prd_top/5_final.v"))
    for netlist in netlists:
        if not netlist.exists():
            raise CannotRun(f"no netlist {netlist}")
    return netlists


def write_file_list(path, sources, options=()):
    """Kit models as libraries, then the sources in order."""
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["+define+FUNCTIONAL"] + list(options)
    lines += [f"-v {model}" for model in kit_models()]
    for source in sources:
        if not Path(source).exists():
            raise CannotRun(f"no source {source}")
        lines.append(str(source))
    path.write_text("\n".join(lines) + "\n")


def simulate(template, options, file_list, top, plusargs, log, timeout):
    """Runs the simulator command of the make include; returns exit code, log text and seconds."""
    command = shlex.split(template.format(files=file_list, top=top)) + shlex.split(options) + list(plusargs)
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"no simulator {command[0]}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{top} ran past {timeout} s, see {log}")
    return result.returncode, Path(log).read_text(errors="replace"), time.monotonic() - start
