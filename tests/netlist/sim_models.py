"""Cell and memory models for netlist simulation."""

import hashlib
import os
import shlex
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
MACROS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
MEMORY_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")


class ModelError(Exception):
    pass


# Take the simulator command from the environment or the tool include
def simulator_command():
    command = os.environ.get("SIM", "").strip()
    include = os.path.join(ROOT, "tools", "tools.mk")
    if not command and os.path.isfile(include):
        script = f"include {include}\nprint-sim:\n\t@echo $(SIM)\n"
        result = subprocess.run(["make", "-s", "-f", "-", "print-sim"], input=script, capture_output=True, text=True, check=False)
        command = result.stdout.strip()
    if not command:
        raise ModelError("set SIM to the simulator command")
    return shlex.split(command)


def kit_ref():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref")
    if not os.path.isdir(path):
        raise ModelError(f"no IHP SG13G2 kit under {root}")
    return path


def existing(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise ModelError("missing model file " + ", ".join(missing))
    return list(paths)


def memory_models():
    folder = os.path.join(kit_ref(), "sg13g2_sram", "verilog")
    return existing([os.path.join(folder, f"{macro}.v") for macro in MACROS] + [os.path.join(folder, core) for core in MEMORY_CORES])


def kit_cell_models():
    """The kit's own Verilog of the cells and pads, for the four-state simulator."""
    ref = kit_ref()
    return existing([
        os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(ref, "sg13g2_io", "verilog", "sg13g2_io.v"),
        os.path.join(HERE, "bond_pad.v"),
    ])


def liberty_cell_models(folder, yosys="yosys"):
    """Cells translated from the typical Liberty, with own clock gates and pads, for Verilator."""
    liberty = os.path.join(kit_ref(), "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    existing([liberty])
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, "liberty_cells.v")
    stamp = output + ".sha256"
    digest = hashlib.sha256((liberty + str(os.path.getmtime(liberty)) + yosys).encode()).hexdigest()
    if not (os.path.isfile(output) and os.path.isfile(stamp) and open(stamp).read() == digest):
        # The clock gates have no function in Liberty, so they are skipped here and modelled by hand.
        command = [yosys, "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {output}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, check=False)
        except OSError as error:
            raise ModelError(f"cannot run {yosys}: {error.strerror}") from error
        if result.returncode != 0 or not os.path.isfile(output):
            raise ModelError(f"cannot translate {liberty}: {result.stderr.strip()[-400:]}")
        with open(stamp, "w") as handle:
            handle.write(digest)
    return [output, os.path.join(HERE, "clock_gates.v"), os.path.join(HERE, "pads.v"), os.path.join(HERE, "bond_pad.v")]
