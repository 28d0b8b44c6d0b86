# ============================================================================
#  levels.py   Shared paths, views and tables of the target checks
# ============================================================================

import gzip
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms/asap7"))
BUILD = ROOT / "build"
OUTPUT = ROOT / "build/targets"
THREADS = int(os.environ.get("TARGET_THREADS", "4"))

# ----------------------------------------------------------------------------
#  Levels
# ----------------------------------------------------------------------------
PART_MACROS = ["fakeram_32x46", "fakeram7_64x28", "fakeram7_256x32"]
TOP_MACROS = ["fakeram_256x64", "fakeram_256x128"]
INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
LEVELS = ["tse_part", "tse_top"]
MODES = ["func", "shift", "capture"]

TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]

# Physical-only cells, which count neither as logic nor in the cell area
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def level_dir(level):
    return BUILD / level


def output_dir(level):
    path = OUTPUT / level
    path.mkdir(parents=True, exist_ok=True)
    return path


def set_folders(build=None, output=None):
    """Points the checks at a copy of the level folders and a folder of
    their own, for work on frozen layouts."""
    global BUILD, OUTPUT
    if build:
        BUILD = Path(build).resolve()
    if output:
        OUTPUT = Path(output).resolve()


def macro_lefs(level):
    if level == "tse_part":
        return [PLATFORM / f"lef/{macro}.lef" for macro in PART_MACROS]
    return [PLATFORM / f"lef/{macro}.lef" for macro in TOP_MACROS] + [level_dir("tse_part") / "tse_part.lef"]


def lefs(level):
    return [TECH_LEF] + CELL_LEFS + macro_lefs(level)


# Cell Liberty of one corner (SS, TT or FF) in the three threshold flavors,
# then the SRAMs' typical-only views
def liberty(corner, macros):
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                             ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")):
            files.append(PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{stamp}")
    files += [ROOT / f"build/macros/{macro}_typical.lib" for macro in macros]
    return files


# ----------------------------------------------------------------------------
#  Failures
# ----------------------------------------------------------------------------
class CheckError(Exception):
    pass


def require(paths):
    missing = sorted({str(path) for path in paths if not Path(path).is_file()})
    if missing:
        raise CheckError("missing " + ", ".join(missing))


def digest(path):
    """SHA-256 of a file, as the sign-off reports list their inputs."""
    require([path])
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def snapshot(paths):
    require(paths)
    return {Path(path): Path(path).stat().st_mtime for path in paths}


def unchanged(stamps):
    """A run whose inputs the flow rewrote meanwhile fails."""
    changed = [str(path) for path, stamp in stamps.items() if not path.is_file() or path.stat().st_mtime != stamp]
    if changed:
        raise CheckError("rewritten during the run: " + ", ".join(changed))


def run_tool(command, log, timeout, environment=None, marker=None):
    """Runs a tool with its output in log; a non-zero exit, a time-out or a
    missing end marker raises CheckError."""
    started = time.time()
    merged = dict(os.environ)
    merged.update({key: str(value) for key, value in (environment or {}).items()})
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=merged,
                                    cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    if marker and marker not in text:
        raise CheckError(f"{command[0]} stopped early, see {log}")
    return text, time.time() - started


# ----------------------------------------------------------------------------
#  Final netlist and parasitics
# ----------------------------------------------------------------------------
def final_views(level, corner):
    """Netlist and SPEF of a level at a corner (slow, typical or fast). The
    flow writes them beside its final DEF. Where it has not, or they are
    older than the DEF, they are written here from the DEF, with one SPEF
    for every corner."""
    definition = level_dir(level) / "final.def"
    require([definition] + lefs(level))
    stamp = definition.stat().st_mtime
    current = lambda path: path.is_file() and path.stat().st_mtime >= stamp
    netlist = level_dir(level) / "final.v"
    spef = level_dir(level) / f"final_{corner}.spef"
    if current(netlist) and current(spef):
        return netlist, spef

    folder = output_dir(level)
    netlist = folder / "final.v"
    spef = folder / "final.spef"
    if current(netlist) and current(spef):
        return netlist, spef
    environment = {
        "LEFS": " ".join(str(path) for path in lefs(level)),
        "DEF": definition,
        "NETLIST": netlist,
        "SPEF": spef,
        "RULES": PLATFORM / "rcx_patterns.rules",
    }
    for path in (netlist, spef):
        path.unlink(missing_ok=True)
    run_tool(["openroad", "-threads", str(THREADS), "-no_splash", "-exit", str(ROOT / "scripts/final_views.tcl")],
             folder / "views.log", 1800, environment, marker="final_views: done")
    require([netlist, spef])
    return netlist, spef


# ----------------------------------------------------------------------------
#  DEF and LEF readers
# ----------------------------------------------------------------------------
def components(definition):
    """(name, master) of every component of a DEF."""
    found = []
    inside = False
    opener = gzip.open if str(definition).endswith(".gz") else open
    with opener(definition, "rt") as stream:
        for line in stream:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                    expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields and fields[0] == "-":
                if len(fields) < 3:
                    raise CheckError(f"unparsed component line in {definition}: {line.strip()}")
                found.append((fields[1], fields[2]))
    if not inside:
        raise CheckError(f"no COMPONENTS section in {definition}")
    if len(found) != expected:
        raise CheckError(f"{definition}: {len(found)} components read, {expected} declared")
    return found


def master_sizes(lef_files):
    """{master: (width, height, class)} from LEF MACRO sections, in um."""
    sizes = {}
    for lef in lef_files:
        name = None
        size = None
        kind = ""
        for line in Path(lef).read_text(errors="replace").splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name, size, kind = fields[1], None, ""
            elif name and fields[0] == "CLASS" and not kind:
                kind = " ".join(fields[1:]).rstrip(" ;")
            elif name and fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                if size is None:
                    raise CheckError(f"{lef}: MACRO {name} has no SIZE")
                sizes[name] = (size[0], size[1], kind)
                name = None
    return sizes


def is_standard_cell(master, sizes):
    return master in sizes and sizes[master][2].startswith("CORE") and not PHYSICAL_ONLY.match(master)


# ----------------------------------------------------------------------------
#  Table and verdict
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def verdict(name, failures):
    for failure in failures:
        print(f"{name}: {failure}")
    if failures:
        print(f"{name}: FAIL")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)


def main_guard(name, body):
    """Runs body(); any CheckError or crash ends in a FAIL line and exit 1."""
    try:
        body()
    except SystemExit:
        raise
    except CheckError as error:
        print(f"{name}: {error}")
        print(f"{name}: FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"{name}: crashed: {type(error).__name__}: {error}")
        print(f"{name}: FAIL")
        sys.exit(1)
