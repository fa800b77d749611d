"""Netlist ports, kit cell models and simulator runs shared by the gate-level checks."""

import glob
import os
import re
import shlex
import subprocess

MACRO_MODELS = ("sim/models/fakeram_256x64.v", "sim/models/fakeram_256x128.v", "sim/models/fakeregfile_32x46.v")
FLAVOURS = ("L", "SL")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Failure(Exception):
    pass


class Port:
    def __init__(self, name, direction, msb=None, lsb=None):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    @property
    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1

    @property
    def range(self):
        return "" if self.msb is None else f"[{self.msb}:{self.lsb}] "


def read_netlist(path, module):
    """Ports of the module and the masters of its instances."""
    if not os.path.exists(path):
        raise Failure(f"missing netlist: {path}")
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if start is None:
        raise Failure(f"{path} holds no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            ports[name] = Port(name, direction, int(msb) if msb else None, int(lsb) if lsb else None)

    masters = set()
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in KEYWORDS:
            masters.add(master)
    return ports, masters


def modules_in(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", stream.read(), re.M))


def cell_library(work, masters):
    """Model files for every master: the kit's RVT models in place, renamed
    copies for the other flavours and the project's macro models. A master
    without a model stops the check."""
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    kit_files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    kit_files.append(os.path.join(kit, "empty.v"))
    for path in kit_files:
        if not os.path.exists(path):
            raise Failure(f"missing cell models: {path}")

    # The kit ships RVT models only. LVT and SLVT cells have the same
    # function, so they get copies under their own names.
    files = list(kit_files)
    known = set()
    for path in kit_files:
        known |= modules_in(path)
    for flavour in FLAVOURS:
        copy = os.path.join(work, f"cells_{flavour}.v")
        with open(copy, "w") as output:
            for path in kit_files:
                with open(path) as stream:
                    output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", stream.read()))
        files.append(copy)
        known |= {re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name) for name in modules_in(copy)}

    for path in MACRO_MODELS:
        if not os.path.exists(path):
            raise Failure(f"missing model: {path}")
        files.append(os.path.abspath(path))
        known |= modules_in(path)

    missing = sorted(masters - known)
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing)}")
    return files


def simulate(command, top, files, work, timeout):
    """Runs the simulator command, in which {top} and {files} stand for the
    testbench's top module and a file list. Returns the printed text."""
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    words = [word.format(top=top, files=file_list) for word in shlex.split(command)]
    log = os.path.join(work, "simulation.log")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"the simulator did not start: {error}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        raise Failure(f"the simulator ended with {result.returncode}, see {log}")
    return text
