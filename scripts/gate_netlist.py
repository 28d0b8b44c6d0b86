# ============================================================================
#  gate_netlist.py   Final netlists and simulator runs for gate checks
# ============================================================================

import os
import re
import signal
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms/asap7"))
SIMULATOR = os.environ.get("SIMULATOR", str(ROOT / "tools/simulate"))
NETLIST_WRITER = os.environ.get("NETLIST_WRITER", "openroad")

# ----------------------------------------------------------------------------
#  Levels
# ----------------------------------------------------------------------------
PART_MACROS = ["fakeram_32x46", "fakeram7_64x28", "fakeram7_256x32"]
TOP_MACROS = ["fakeram_256x64", "fakeram_256x128"]
LEVELS = {
    "tse_part": {"macros": PART_MACROS, "blocks": []},
    "tse_top":  {"macros": TOP_MACROS,  "blocks": ["tse_part"]},
}

# The kit's Verilog models exist for the regular threshold flavor only.
# The other flavors have the same function, so their cells are renamed.
CELL_MODELS = sorted(str(path) for path in (PLATFORM_DIR / "verilog/stdcell").glob("asap7sc7p5t_*.v"))
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
FLAVOR = re.compile(r"(_ASAP7_75t)_(SL|L)\b")
SCAN_CELL = re.compile(r"^\s*(SDF[HL]x\w+)\s+(\\\S+|\S+)\s*\(", re.M)
MACRO_CELL = re.compile(r"^\s*(fakeram\w+)\s+(\\\S+|\S+)\s*\(", re.M)


class CheckError(Exception):
    pass


def plain_name(name):
    """Instance name without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def results_dir(build, level):
    return Path(build) / level


# ----------------------------------------------------------------------------
#  Netlists
# ----------------------------------------------------------------------------
def level_lefs(build, level):
    lefs = [PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM_DIR / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    lefs += [PLATFORM_DIR / f"lef/{macro}.lef" for macro in LEVELS[level]["macros"]]
    lefs += [results_dir(build, block) / f"{block}.lef" for block in LEVELS[level]["blocks"]]
    return lefs


def final_netlist(build, level, folder):
    """The level's final netlist: final.v of the flow when it is as new as
    the final DEF, else one written from that DEF."""
    results = results_dir(build, level)
    definition = results / "final.def"
    flow_netlist = results / "final.v"
    if not definition.exists():
        raise CheckError(f"{definition} is missing")
    if flow_netlist.exists() and flow_netlist.stat().st_mtime >= definition.stat().st_mtime:
        return flow_netlist

    written = Path(folder).resolve() / level / "final.v"
    if written.exists() and written.stat().st_mtime >= definition.stat().st_mtime:
        return written
    written.parent.mkdir(parents=True, exist_ok=True)
    lefs = level_lefs(build, level)
    for lef in lefs:
        if not lef.exists():
            raise CheckError(f"{lef} is missing")
    # Checks may run side by side, so each writes its own file and renames it.
    partial = written.with_name(f"final.{os.getpid()}.v")
    environment = dict(os.environ, NETLIST_LEFS=" ".join(str(lef) for lef in lefs),
                       NETLIST_DEF=str(definition), NETLIST_OUT=str(partial))
    log = written.with_name(f"final.{os.getpid()}.log")
    with open(log, "w") as output:
        status = subprocess.run([NETLIST_WRITER, "-threads", "1", "-no_splash", "-exit",
                                 str(ROOT / "scripts/write_netlist.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not partial.exists():
        raise CheckError(f"netlist of {definition} not written, see {log}")
    os.replace(partial, written)
    os.replace(log, written.with_suffix(".log"))
    return written


def simulation_netlist(source, target, edit=None):
    """Copy of a netlist without physical cells and with one cell flavor.
    edit, if given, rewrites the text before it is written."""
    lines = []
    with open(source) as netlist:
        for line in netlist:
            if PHYSICAL_CELL.match(line):
                continue
            lines.append(FLAVOR.sub(r"\1_R", line))
    text = "".join(lines)
    if edit:
        text = edit(text)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    return text


def macro_models(level):
    names = list(LEVELS[level]["macros"])
    for block in LEVELS[level]["blocks"]:
        names += LEVELS[block]["macros"]
    if not CELL_MODELS:
        raise CheckError(f"no cell models under {PLATFORM_DIR / 'verilog/stdcell'}")
    models = [ROOT / f"rtl/macro_models/{name}.v" for name in names]
    for model in models:
        if not model.exists():
            raise CheckError(f"{model} is missing")
    return [str(model) for model in models]


def activity_models(level, folder):
    """Copies of the SRAM models for activity runs, whose read data holds a
    random value where the models make it unknown after an idle cycle. An
    unknown net counts no toggles, so logic behind idle SRAMs would seem
    quiet."""
    idle = re.compile(r"rd_out\s*<=\s*\{\d+\{1'bx\}\};")
    files = []
    for model in macro_models(level):
        text = Path(model).read_text()
        width = re.search(r"output\s+reg\s+\[(\d+):0\]\s+rd_out", text)
        if not width or not idle.search(text):
            raise CheckError(f"{model}: no unknown read data to replace")
        start = (f"  integer activity_bit;\n"
                 f"  initial\n"
                 f"    for (activity_bit = 0; activity_bit <= {width.group(1)}; activity_bit = activity_bit + 1)\n"
                 f"      rd_out[activity_bit] = $random;\n\n")
        text = idle.sub("rd_out <= rd_out;", text)
        text = re.sub(r"^endmodule", start + "endmodule", text, count=1, flags=re.M)
        target = Path(folder) / Path(model).name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        files.append(str(target))
    return files


def scan_cells(text):
    return [plain_name(name) for _, name in SCAN_CELL.findall(text)]


def macro_cells(text):
    return [name for _, name in MACRO_CELL.findall(text)]


# ----------------------------------------------------------------------------
#  Simulator
# ----------------------------------------------------------------------------
def write_file_list(path, files):
    Path(path).write_text("".join(f"{name}\n" for name in files))
    return path


def simulate(top, file_list, log, options, timeout):
    """Runs the simulator; returns (exit status, seconds, log text).
    A run over its time is stopped and reported as status None."""
    start = time.time()
    process = subprocess.Popen([SIMULATOR, top, str(file_list), str(log)] + options,
                               cwd=ROOT, start_new_session=True)
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        status = None
    seconds = time.time() - start
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    return status, seconds, text


def verdict(failures, name):
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"{name} FAIL")
        return 1
    print(f"{name} PASS")
    return 0

