import json
import os
import re
import sys

import odb


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def fail(message):
    print("eco cones: " + message)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_START_DB"])
block = db.getChip().getBlock()
prefix = os.environ["ECO_PREFIX"]
with open(os.environ["ECO_REGISTERS"]) as stream:
    patterns = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
with open(os.environ["ECO_JSON"]) as stream:
    netlist = json.load(stream)
top = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
if len(top) != 1:
    fail("no single top module in %s" % os.environ["ECO_JSON"])
top = top[0]
cells = top["cells"]

# driver and visible names of each bit
driver = {}
for name, cell in cells.items():
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                driver[bit] = (name, pin)
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            driver[bit] = ("port", name if len(port["bits"]) == 1 else "%s[%d]" % (name, index))
# synthesis names its own nets _N_: those differ between the two netlists and never match
names = {}
for name, net in top["netnames"].items():
    if net["hide_name"] or re.search(r"(^|/)_\d+_$", name):
        continue
    for index, bit in enumerate(net["bits"]):
        names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))


def master(cell_type):
    found = db.findMaster(cell_type)
    if found is None:
        fail("no master %s in the database" % cell_type)
    return found


def is_buffer(cell_type):
    return cell_type.startswith("BUF")


# * is the only wildcard: register names hold brackets
def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


registers = sorted(name for name in cells if any(matches(name, pattern) for pattern in patterns))
for pattern in patterns:
    if not any(matches(name, pattern) for name in registers):
        fail("pattern %s names no register of the new netlist" % pattern)
for name in registers:
    if not master(cells[name]["type"]).isSequential():
        fail("%s is not a register" % name)

created = {}
new_nets = {}
edits = []
boundaries = []


# the database net of a bit: a register output, a port or a net of the same name, else the bit's gate copied in with
# its own cone; returned as a Tcl expression for the edits
def net_of(bit):
    if bit in new_nets:
        return new_nets[bit]
    if bit in ("0", "1", "x", "z"):
        fail("constant %s in a copied cone" % bit)
    if bit not in driver:
        fail("bit %s has no driver" % bit)
    source, pin = driver[bit]
    if source == "port":
        bterm = block.findBTerm(escaped(pin))
        if bterm is None or bterm.getNet() is None:
            fail("port %s is not in the database" % pin)
        boundaries.append("port %s" % pin)
        return "[$block findNet {%s}]" % bterm.getNet().getName()
    cell = cells[source]
    if master(cell["type"]).isSequential():
        inst = block.findInst(escaped(source))
        if inst is None:
            fail("register %s of the new netlist is not in the database" % source)
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail("%s/%s is not connected in the database" % (source, pin))
        boundaries.append("register %s/%s" % (source, pin))
        return "[$block findNet {%s}]" % iterm.getNet().getName()
    for name in names.get(bit, []):
        net = block.findNet(escaped(name))
        if net is not None:
            boundaries.append("net %s" % name)
            return "[$block findNet {%s}]" % net.getName()
    if is_buffer(cell["type"]):
        inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
        return net_of(cell["connections"][inputs[0]][0])

    # a gate of the new cone, on a net of its own
    visible = [name for name in names.get(bit, []) if "/" not in name]
    net_name = escaped(visible[0]) if visible else "%s_net_%d" % (prefix, len(new_nets))
    variable = "$eco_net(%d)" % len(new_nets)
    edits.append("set eco_net(%d) [odb::dbNet_create $block {%s}]" % (len(new_nets), net_name))
    new_nets[bit] = variable
    index = len(created)
    inst_name = "%s_%d" % (prefix, index)
    created[source] = inst_name
    edits.append("set inst [odb::dbInst_create $block [$db findMaster %s] %s]" % (cell["type"], inst_name))
    edits.append("lappend eco_insts $inst")
    edits.append("[$inst findITerm %s] connect %s" % (pin, variable))
    for other, direction in cell["port_directions"].items():
        if direction == "input":
            edits.append("[[$block findInst %s] findITerm %s] connect %s"
                         % (inst_name, other, net_of(cell["connections"][other][0])))
    return variable


# each register's data inputs move to the new cone; the old cone's nets are swept by the stage
old_nets = []
for name in registers:
    cell = cells[name]
    inst = block.findInst(escaped(name))
    if inst is None:
        fail("register %s is not in the database" % name)
    for pin, direction in cell["port_directions"].items():
        if direction != "input" or pin == "CLK":
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail("%s has no pin %s in the database" % (name, pin))
        old = iterm.getNet()
        variable = net_of(cell["connections"][pin][0])
        if old is not None:
            old_nets.append(old.getName())
            edits.append("lappend eco_old_nets {%s}" % old.getName())
        edits.append("set iterm [[$block findInst {%s}] findITerm %s]" % (inst.getName(), pin))
        edits.append("$iterm disconnect")
        edits.append("$iterm connect %s" % variable)
        edits.append("lappend eco_register_pins $iterm")

with open(os.environ["ECO_EDITS"], "w") as stream:
    stream.write("# generated by flow/eco/cones.py from %s; edits of the database for registers %s\n"
                 % (os.path.basename(os.environ["ECO_JSON"]), " ".join(patterns)))
    stream.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
    stream.write("\n".join(edits) + "\n")
print("eco cones: %d registers, %d new cells, %d new nets, %d boundary nets, %d old data nets"
      % (len(registers), len(created), len(new_nets), len(set(boundaries)), len(old_nets)))
for source, inst_name in sorted(created.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
    print("eco cones: %s from %s (%s)" % (inst_name, source, cells[source]["type"]))
for boundary in sorted(set(boundaries)):
    print("eco cones: boundary %s" % boundary)
