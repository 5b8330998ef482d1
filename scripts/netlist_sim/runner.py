"""Steps shared by the netlist simulation checks: cell models, builds and runs under a time limit."""

import hashlib
import os
import re
import subprocess
import sys

import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
THREADS = 3


class CheckFailed(Exception):
    pass


def require_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailed("missing file %s" % path)


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise CheckFailed("%s is not set" % name)
    return value


def run(command, log_path, seconds, cwd=None):
    """Run a command into a log; a time-out or a non-zero exit raises."""
    environment_copy = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=seconds,
                                    env=environment_copy)
        except subprocess.TimeoutExpired:
            raise CheckFailed("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), seconds, log_path))
        except OSError as error:
            raise CheckFailed("cannot run %s: %s" % (command[0], error))
    if result.returncode != 0:
        raise CheckFailed("%s exited with %d (log %s)" % (os.path.basename(command[0]), result.returncode, log_path))


def kit_cell_models(folder):
    """Verilog models of the standard cells and pads, made from the kit's typical Liberty files.

    The clock gates have no function there; kit_cells.v models them."""
    platform = os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2", "lib")
    sources = {
        "sg13g2_stdcell.v": os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"),
        "sg13g2_io.v": os.path.join(platform, "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    }
    require_files(sources.values())
    os.makedirs(folder, exist_ok=True)
    models = []
    for name, liberty in sources.items():
        model = os.path.join(folder, name)
        if not os.path.isfile(model) or os.path.getmtime(model) < os.path.getmtime(liberty):
            run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s.part"
                 % (liberty, model)], model + ".log", 300)
            os.replace(model + ".part", model)
        models.append(model)
    return models + [os.path.join(HERE, "kit_cells.v")]


def physical_cell_stubs(netlist_paths, model_paths, stub_path):
    """Modules for the cells without a model that have no logic function: pad
    ring fillers, corners and seal rings, which connect nothing, and bond pads,
    which only load their pad's net. Any other cell without a model is an error."""
    modules = netlist.read_modules(netlist_paths)
    known = set(netlist.read_cell_ports(model_paths)) | set(modules)
    stubs = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in known:
                continue
            pins = sorted(pin for pin, bits in instance.connections.items() if bits)
            if pins not in ([], ["pad"]) or stubs.get(instance.cell, pins) != pins:
                raise CheckFailed("no model for cell %s (instance %s)" % (instance.cell, instance.name))
            stubs[instance.cell] = pins
    with open(stub_path, "w") as handle:
        handle.write("// Physical cells without a logic function\n")
        for cell in sorted(stubs):
            handle.write("module %s (%s);\n" % (cell, "input wire pad" if stubs[cell] else ""))
            handle.write("endmodule\n\n")
    return stub_path, sorted(stubs)


def file_stamp(paths):
    digest = hashlib.sha256()
    for path in paths:
        status = os.stat(path)
        digest.update(("%s %d %d\n" % (os.path.abspath(path), status.st_size, status.st_mtime_ns)).encode())
    return digest.hexdigest()


def verilator_build(top, sources, include_folders, folder, included=(), seconds=1500):
    """A Verilator binary of the bench; rebuilt only when a source or an included file changed."""
    stamp_path = os.path.join(folder, "obj", "sources.stamp")
    binary = os.path.join(folder, "obj", "V" + top)
    stamp = file_stamp(list(sources) + list(included)) + " ".join(include_folders)
    if os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp:
        return binary, False
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", os.path.join(folder, "obj")]
    command += ["-I" + include for include in include_folders]
    command += sources
    if os.path.isfile(stamp_path):
        os.remove(stamp_path)
    run(command, os.path.join(folder, "build.log"), seconds)
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    return binary, True


def classify_lines(log_path, patterns):
    """Count the lines of a log by pattern; a line that no pattern matches is returned apart."""
    counts = {name: 0 for name, _ in patterns}
    unparsed = []
    with open(log_path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            for name, pattern in patterns:
                if re.search(pattern, line):
                    counts[name] += 1
                    break
            else:
                unparsed.append(line)
    return counts, unparsed


def finish(summary, passed, details=()):
    for line in details:
        print(line)
    print(("%s PASS: " if passed else "%s FAIL: ") % summary[0] + summary[1])
    sys.stdout.flush()
    return 0 if passed else 1
