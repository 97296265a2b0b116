"""Shared pieces of the project's own checks."""

import os
import re
import shlex
import subprocess
import sys
import time

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
KIT_MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x256", "fakeregfile_64x64"]

# Cells with no function, left out of every cell count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")

# Spare cells and their tie cells, which the layout names spare_<group>_<kind>
SPARE = re.compile(r"^spare_g\d{4}_[a-z0-9]+$")


class CheckError(Exception):
    """A check that cannot run: a missing file, an unread line or a failed tool."""


class Verdict:
    """Collect the items of one check and print its closing line."""

    def __init__(self, name):
        self.name = name
        self.misses = []
        self.items = 0

    def report(self, item, passed, detail):
        self.items += 1
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
        if not passed:
            self.misses.append(item)

    def finish(self, figure):
        if self.items == 0:
            print(f"{self.name}: FAIL, nothing was judged", flush=True)
            return 1
        if self.misses:
            print(f"{self.name}: FAIL, {figure}; missed: {', '.join(self.misses)}", flush=True)
            return 1
        print(f"{self.name}: PASS, {figure}", flush=True)
        return 0


def cannot_run(name, error):
    """Print why a check could not run and give its exit code."""
    print(f"{name}: FAIL, the check could not run: {error}", flush=True)
    return 2


def progress(text):
    print(text, flush=True)


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def log_to(path):
    """Copy everything that a check prints into its report."""
    if path:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        sys.stdout = Tee(sys.__stdout__, open(path, "w"))


def require_file(path, what="input"):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path or '(none given)'} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")
    return path


def tool_command(variable):
    """Read a tool's command line from the environment, where make puts it."""
    text = os.environ.get(variable, "").strip()
    if not text:
        raise CheckError(f"the environment gives no {variable}; run the check through make")
    return shlex.split(text)


def run_tool(command, log_path, timeout, environment=None, show_tail=True):
    """Run a tool into a log; a crash, a non-zero exit or a time-out is an error."""
    os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
    merged = dict(os.environ)
    merged.update(environment or {})
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=merged, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{' '.join(command[:1])} passed its time-out of {timeout} s; log in {log_path}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        if show_tail:
            sys.stdout.write("".join(open(log_path, errors="replace").readlines()[-15:]))
        raise CheckError(f"{os.path.basename(command[0])} ended with exit {result.returncode}; log in {log_path}")
    return time.time() - start


def kit_lef_paths():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in KIT_LEFS] + \
        [os.path.join(folder, f"{macro}.lef") for macro in KIT_MACROS]


def read_lef_masters(paths):
    """Size, class and pin directions of each macro in the given LEF files."""
    masters = {}
    for path in paths:
        require_file(path, "LEF")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+(?:SOURCE|WEIGHT|REGION|EEQMASTER)\s+\S+)*)"
    r"(?:\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)|\s+\+\s+(UNPLACED))?"
    r"((?:\s+\+\s+(?:SOURCE|WEIGHT|REGION|HALO|ROUTEHALO|PROPERTY)[^+]*)*)\s*$", re.S)


def read_def(path):
    """Units, die, rows and components of a DEF; an entry that does not parse is an error."""
    require_file(path, "DEF")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    design = {"path": path, "units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
              "rows": [], "components": {}}
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append((row.group(1),) + tuple(int(value) for value in row.groups()[1:]))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise CheckError(f"{path}: cannot read the component entry '{entry[:100]}'")
        name, master = match.group(1), match.group(2)
        placed = match.group(4) is not None
        design["components"][name] = {
            "master": master,
            "status": match.group(4) or "UNPLACED",
            "x": int(match.group(5)) if placed else None,
            "y": int(match.group(6)) if placed else None,
            "orient": match.group(7) if placed else None,
        }
    if len(design["components"]) != declared:
        raise CheckError(f"{path} declares {declared} components and holds {len(design['components'])}")
    return design


def core_box(design):
    """Bounding box of the rows, in database units."""
    heights = site_heights()
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in heights:
            raise CheckError(f"{design['path']}: row site {site} is unknown")
        boxes.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y + round(heights[site] * design["units"])))
    if not boxes:
        raise CheckError(f"{design['path']} has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def site_heights():
    heights = {}
    path = kit_lef_paths()[1]
    site = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["SITE"]:
            site = words[1]
        elif site and words[:1] == ["SIZE"]:
            heights[site] = float(words[3])
        elif site and words[:1] == ["END"]:
            site = None
    return heights


def master_area(masters, name):
    if name not in masters or masters[name]["size"] is None:
        raise CheckError(f"master {name} has no abstract with a size")
    width, height = masters[name]["size"]
    return width * height


def is_block(masters, name):
    return masters.get(name, {}).get("class", "").startswith("BLOCK")


def flavor(master):
    """Threshold flavor of a kit cell: R, L or SL; None for other masters."""
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None

