import fnmatch
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"[ERROR FLOW] {message}", flush=True)
    sys.exit(1)


def open_block(path):
    # The Tech object must outlive the session, or reading the database crashes.
    global _tech
    _tech = Tech()
    design = Design(_tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return design, block


def write_block(design, path):
    # Written under a temporary name first, so that a failed step leaves no output behind.
    design.writeDb(path + ".part")
    os.replace(path + ".part", path)


def settings(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"setting {name} is missing")
    return value


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)


def plain_name(obj):
    return obj.getName().replace("\\", "")


def area_um2(block, inst):
    master = inst.getMaster()
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def new_net(block, name):
    net = block.findNet(name)
    index = 0
    while net is not None:
        index += 1
        net = block.findNet(f"{name}_{index}")
    return odb.dbNet_create(block, name if index == 0 else f"{name}_{index}")


def signal_mterms(master, io_type):
    return [mterm for mterm in master.getMTerms()
            if mterm.getIoType() == io_type and mterm.getSigType() not in ("POWER", "GROUND")]


def is_repeater(master):
    """A buffer or an inverter: one signal in, one out, and no clock (Liberty is not loaded here)."""
    inputs = signal_mterms(master, "INPUT")
    return (len(inputs) == 1 and len(signal_mterms(master, "OUTPUT")) == 1
            and inputs[0].getSigType() != "CLOCK")


def is_tie(master):
    return not signal_mterms(master, "INPUT") and len(signal_mterms(master, "OUTPUT")) == 1
