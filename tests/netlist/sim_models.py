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


# Take a tool command from the environment or the tool include
def tool_command(variable):
    command = os.environ.get(variable, "").strip()
    include = os.path.join(ROOT, "tools", "tools.mk")
    if not command and os.path.isfile(include):
        script = f"include {include}\nprint-command:\n\t@echo $({variable})\n"
        result = subprocess.run(["make", "-s", "-f", "-", "print-command"], input=script, capture_output=True, text=True, check=False)
        command = result.stdout.strip()
    if not command:
        raise ModelError(f"set {variable} to the tool command")
    return shlex.split(command)


def simulator_command():
    return tool_command("SIM")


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


def liberty_cell_models(folder, writer=None):
    """Cells written from the typical Liberty, with own clock gates and pads, for the two-state runs."""
    liberty = os.path.join(kit_ref(), "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    existing([liberty])
    writer = writer or tool_command("CELL_MODELS")
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, "liberty_cells.v")
    stamp = output + ".sha256"
    with open(liberty, "rb") as handle:
        digest = hashlib.sha256(shlex.join(writer).encode() + b"\n" + handle.read()).hexdigest()
    if not (os.path.isfile(output) and os.path.isfile(stamp) and open(stamp).read() == digest):
        # The clock gates have no function in Liberty, so the writer skips them and they are modelled by hand.
        partial = output + ".part"
        command = writer + ["--lib", liberty, "-o", partial]
        try:
            result = subprocess.run(command, capture_output=True, text=True, check=False)
        except OSError as error:
            raise ModelError(f"cannot run {shlex.join(writer)}: {error.strerror}") from error
        if result.returncode != 0 or not os.path.isfile(partial) or os.path.getsize(partial) == 0:
            raise ModelError(f"cannot write cell models from {liberty}: {(result.stdout + result.stderr).strip()[-400:]}")
        os.replace(partial, output)
        with open(stamp, "w") as handle:
            handle.write(digest)
    return [output, os.path.join(HERE, "clock_gates.v"), os.path.join(HERE, "pads.v"), os.path.join(HERE, "bond_pad.v")]
