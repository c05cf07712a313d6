# Kit simulation models
import os
import re

CELL_FILES = ("sg13g2_udp.v", "sg13g2_stdcell.v")
MACRO_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")


def kit_models(netlist_text):
    """Return the cell and macro model files that a netlist needs, or raise on a missing one."""
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in CELL_FILES]
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    files += [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in macros]
    if macros:
        files += [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in MACRO_CORES]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError("missing kit model " + ", ".join(missing))
    return files
