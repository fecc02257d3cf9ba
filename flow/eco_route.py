# ECO ROUTE IN A SCRATCH SESSION, HOLDING EVERY WIRE THAT THE PATCH DID NOT CHANGE
# Run by flow/eco_functional.tcl (openroad -python). The ECO's session writes its patched database as
# DEF, with the wires of the changed nets taken off, and lists those nets. This session reads the DEF
# (the detailed router stops on a database read from .odb in this use), makes every other net a special
# net whose shapes are special wires, so that the global and detailed routers see them only as fixed
# shapes, and routes the listed nets. Antenna repair and its detailed routes run here as well, on the
# same terms. The routed wires of the listed nets, and any antenna diodes, are written as a Tcl file of
# wire-encoder calls that the ECO's session replays onto its own database, where no other wire is
# touched.
#
# Environment: ECO_ROUTE_DEF (patched DEF), ECO_ROUTE_NETS (nets to route, one a line), ECO_ROUTE_OUT
# (Tcl file written), ECO_ROUTE_REPORT (prefix of the router's reports), ECO_ROUTE_THREADS, FLOW_HOME,
# FLOW_SCRIPTS,
# ECO_ROUTE_LEFS (LEFs besides the platform's, space-separated).
import os
import sys
import time

import odb
from openroad import Design, Tech

START = time.time()


def say(text):
    print(f"eco route: {text} ({time.time() - START:.0f} s)", flush=True)


def fail(text):
    print(f"eco route: ERROR {text}", flush=True)
    sys.exit(1)


env = os.environ
platform = os.path.join(env["FLOW_HOME"], "platforms", "ihp-sg13g2")
tech = Tech()
tech.readLef(os.path.join(platform, "lef", "sg13g2_tech.lef"))
tech.readLef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
for lef in env.get("ECO_ROUTE_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["ECO_ROUTE_DEF"])
block = design.getBlock()
db_tech = block.getDb().getTech()
say(f"read {env['ECO_ROUTE_DEF']}")

with open(env["ECO_ROUTE_NETS"]) as handle:
    listed = [line.rstrip("\n") for line in handle if line.strip()]
to_route = set()
for name in listed:
    net = block.findNet(name)
    if net is None:
        fail(f"listed net {name} is not in the DEF")
    if net.getWire() is not None:
        fail(f"listed net {name} still has a wire")
    to_route.add(name)

# Decoder opcodes that the router writes, and the only ones a held wire may hold
PATH, POINT, POINT_EXT, TECH_VIA, RECT, RULE, END = 0, 4, 5, 7, 8, 11, 12
RAW_RECT = 14


def decode(wire):
    """The wire's operations as (op, args). RECT offsets come from the raw data, which the decoder
    cannot hand out through the scripting interface; the decoder and the raw array list rects in
    the same order."""
    rect_at = [i for i in range(wire.length()) if wire.getOpcode(i) & 0x1F == RAW_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    rects = 0
    while True:
        op = decoder.next()
        if op == END:
            break
        if op == PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif op == RULE:
            ops.append(("rule", decoder.getRule()))
        elif op == POINT:
            x, y = decoder.getPoint()
            ops.append(("point", x, y, decoder.getJunctionId()))
        elif op == POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            ops.append(("point_ext", x, y, ext, decoder.getJunctionId()))
        elif op == TECH_VIA:
            ops.append(("via", decoder.getTechVia(), decoder.getJunctionId()))
        elif op == RECT:
            i = rect_at[rects]
            rects += 1
            ops.append(("rect", wire.getData(i), wire.getData(i + 1), wire.getData(i + 2), wire.getData(i + 3)))
        else:
            return None
    if rects != len(rect_at):
        return None
    return ops


def hold(net):
    """Make the net special, with each of its wire's shapes as a special wire. A segment's shape is
    read from the database at the index of its end point, which gives its width and extensions as
    the router wrote them."""
    wire = net.getWire()
    ops = decode(wire)
    if ops is None:
        return False
    swire = odb.dbSWire.create(net, "ROUTED")
    layer = None
    last = None
    first = True
    shape = odb.dbShape()
    for op in ops:
        kind = op[0]
        if kind == "path":
            layer = op[1]
            first = True
        elif kind in ("point", "point_ext"):
            x, y, jid = op[1], op[2], op[-1]
            if not first:
                wire.getShape(jid, shape)
                box = shape.getBox()
                if box.dx() > 0 and box.dy() > 0:
                    odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            first = False
            last = (x, y)
        elif kind == "via":
            via = op[1]
            odb.dbSBox.create(swire, via, last[0], last[1], "NONE")
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif kind == "rect":
            dx1, dy1, dx2, dy2 = op[1:]
            odb.dbSBox.create(swire, layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return True


held = 0
released = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in to_route:
        continue
    if net.getWire() is None:
        continue
    if hold(net):
        held += 1
    else:
        released.append(net.getName())
if released:
    fail(f"{len(released)} held wires hold operations that the ECO cannot copy: {released[:10]}")
say(f"{held} nets held as special wires, {len(to_route)} nets to route")

places = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}


def tcl(command):
    result = design.evalTclString(command)
    return result


report = env["ECO_ROUTE_REPORT"]
# openroad -python does not pass -threads to the tools
tcl(f"set_thread_count {int(env['ECO_ROUTE_THREADS'])}")
tcl(f"source {env['FLOW_SCRIPTS']}/fastroute.tcl")
tcl(f"source {env['FLOW_SCRIPTS']}/global_route_pre.tcl")
tcl(f"global_route -congestion_report_file {report}_congestion.rpt -verbose")
say("global route")
route_args = f"-droute_end_iter {int(env.get('ECO_ROUTE_END_ITER', 64))} -verbose 1 -output_drc {report}_drc.rpt"
# Faults left by the router: where a held net is one of a fault's sources, it is listed to be released
# (taken off and routed with the changed nets) in the next attempt, and this attempt ends with status 3
def check_faults(stage):
    faults = 0
    release = set()
    with open(f"{report}_drc.rpt") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                faults += 1
            elif text.startswith("srcs:"):
                for word in text[len("srcs:"):].split():
                    if not word.startswith("net:"):
                        continue
                    net = block.findNet(word[len("net:"):])
                    if net is not None and net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                        release.add(net.getName())
    if faults > 0:
        with open(env["ECO_ROUTE_OUT"] + ".release", "w") as out:
            out.write("\n".join(sorted(release)) + "\n")
        say(f"{stage}: {faults} router faults left; {len(release)} held nets among their sources are listed to be released")
        sys.exit(3)


tcl(f"detailed_route {route_args}")
say("detailed route")
check_faults("detailed route")
for round_ in range(3):
    if int(tcl("check_antennas")) == 0:
        break
    tcl("repair_antennas")
    tcl(f"detailed_route {route_args}")
    say(f"antenna repair {round_ + 1}")
    check_faults(f"antenna repair {round_ + 1}")
antennas = int(tcl("check_antennas"))


# Only the listed nets and new diodes' nets may carry wires now, and no start cell may have moved
for name, (location, orient) in places.items():
    inst = block.findInst(name)
    if inst is None:
        fail(f"cell {name} was removed")
    if inst.getLocation() != location or inst.getOrient() != orient:
        fail(f"cell {name} moved")
new_cells = [inst for inst in block.getInsts() if inst.getName() not in places]
routed = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() not in to_route and net.getWire() is not None:
        fail(f"net {net.getName()} was routed but not listed")
    if net.getWire() is not None:
        routed.append(net)


def quote(text):
    return "{" + text + "}"


with open(env["ECO_ROUTE_OUT"] + ".partial", "w") as out:
    out.write("# Written by flow/eco_route.py: the scratch route's wires and diodes, for flow/eco_functional.tcl\n")
    for inst in new_cells:
        x, y = inst.getLocation()
        out.write(f"eco_cell {quote(inst.getName())} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}"
                  f" {{{' '.join(quote(it.getMTerm().getName()) + ' ' + quote(it.getNet().getName()) for it in inst.getITerms() if it.getNet() is not None and not it.getNet().getSigType() in ('POWER', 'GROUND'))}}}\n")
    for net in routed:
        ops = decode(net.getWire())
        if ops is None:
            fail(f"routed net {net.getName()} holds operations that the ECO cannot copy")
        words = []
        for op in ops:
            kind = op[0]
            if kind == "path":
                words.append(f"{{path {op[1].getName()} {op[2]}}}")
            elif kind == "rule":
                rule = op[1]
                words.append(f"{{rule {rule.getNonDefaultRule().getName()}}}")
            elif kind == "point":
                words.append(f"{{point {op[1]} {op[2]}}}")
            elif kind == "point_ext":
                words.append(f"{{point {op[1]} {op[2]} {op[3]}}}")
            elif kind == "via":
                words.append(f"{{via {op[1].getName()}}}")
            elif kind == "rect":
                words.append(f"{{rect {op[1]} {op[2]} {op[3]} {op[4]}}}")
        out.write(f"eco_wire {quote(net.getName())} {{{' '.join(words)}}}\n")
    out.write(f"set ::eco_route_antennas {antennas}\n")
os.replace(env["ECO_ROUTE_OUT"] + ".partial", env["ECO_ROUTE_OUT"])
say(f"{len(routed)} routed nets and {len(new_cells)} new cells written, {antennas} antenna faults left")
