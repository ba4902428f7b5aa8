import os
import re
import subprocess
import sys
from itertools import zip_longest

import odb
import openroad

RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::metal_route_message")
    message = design.evalTclString("set ::metal_route_message")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {message}")
    return message


def read_names(path):
    with open(path) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        sys.exit(f"{path} names no net")
    return names


def physical_masters(design):
    names = []
    for lib in design.getTech().getDB().getLibs():
        for master in lib.getMasters():
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                names.append(master.getName())
    return names


# rectangles of the router's patches, which the path iterator leaves out
def patches(wire):
    starts = [index for index in range(wire.length())
              if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    if not starts:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            start = starts[len(found)]
            deltas = [wire.getData(start + offset) for offset in range(4)]
            found.append((decoder.getLayer(), x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3]))
    if len(found) != len(starts):
        raise RuntimeError(f"{wire.getNet().getName()}: {len(starts)} patches in the wire, {len(found)} decoded")
    return found


# The router never moves a special net, so every held net becomes one, with its
# segments, vias and patches copied shape for shape into special wiring.
def hold(net):
    wire = net.getWire()
    special = odb.dbSWire.create(net, "ROUTED")
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox.create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox.create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            count += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        odb.dbSBox.create(special, layer, x1, y1, x2, y2, "NONE")
        count += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return count


# OpenROAD writes a soft partial placement blockage that its own DEF reader rejects
# (DEFPARS-6543), so the scratch copy leaves out placement blockages, which routing ignores.
def scratch_def(def_file, work):
    copy = f"{work}/scratch.def"
    with open(def_file) as source, open(copy, "w") as target:
        blockages = []
        for line in source:
            if line.startswith("BLOCKAGES "):
                blockages = [line]
                continue
            if blockages:
                blockages.append(line)
                if line.startswith("END BLOCKAGES"):
                    kept = [entry for entry in blockages[1:-1] if not entry.strip().startswith("- PLACEMENT")]
                    target.write(f"BLOCKAGES {len(kept)} ;\n")
                    target.writelines(kept)
                    target.write(line)
                    blockages = []
                continue
            target.write(line)
    return copy


def route_once(def_file, nets_file, work):
    os.makedirs(work, exist_ok=True)
    for name in ("route_drc.rpt", "antennas.txt", "routed.def", "blocking_nets.txt"):
        if os.path.exists(f"{work}/{name}"):
            os.remove(f"{work}/{name}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, "source flow/kit.tcl")
    tcl(design, "read_lefs")
    tcl(design, f"read_def {scratch_def(def_file, work)}")
    block = design.getBlock()

    # changed nets lose their old wires
    touched = set(read_names(nets_file))
    for name in touched:
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            sys.exit(f"{name} is not a signal net of {def_file}")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())

    # every other net is held
    held = shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        if net.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                sys.exit(f"{net.getName()} is unrouted but not listed as changed")
            continue
        shapes += hold(net)
        held += 1
    print(f"held {held} nets as special wiring, {shapes} shapes; routing {len(touched)} nets", flush=True)

    tcl(design, f"set_thread_count {os.environ['THREADS']}")
    # Without timing the global router takes clock nets for signals, so these layers bound
    # every changed net. Fewer layers mean fewer masks to cut again.
    layers = os.environ.get("ECO_SIGNAL_LAYERS", "M2-M7")
    tcl(design, f"set_routing_layers -signal {layers}")
    tcl(design, f"set_global_routing_layer_adjustment M2-M7 {os.environ['ROUTE_ADJUSTMENT']}")
    tcl(design, f"global_route -verbose -congestion_report_file {work}/congestion.rpt")
    tcl(design, f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_ITERATIONS']} "
                f"-output_drc {work}/route_drc.rpt -verbose 1")
    antennas = int(tcl(design, f"check_antennas -report_file {work}/antennas.txt"))
    tcl(design, f"write_def {work}/routed.def")

    for name in touched:
        if block.findNet(name).getWire() is None:
            sys.exit(f"{name} has no wire after routing")
    with open(f"{work}/route_drc.rpt") as file:
        report = file.read()
    violations = report.count("violation type:")
    print(f"router violations: {violations}, antenna violations: {antennas}", flush=True)

    # a held net whose wire blocks a changed pin is released and the routing repeated
    blocking = sorted({name for name in re.findall(r"net:(\S+)", report) if name not in touched})
    if blocking:
        with open(f"{work}/blocking_nets.txt", "w") as file:
            file.writelines(f"{name}\n" for name in blocking)
        print(f"held nets in the violations: {' '.join(blocking)}", flush=True)
        sys.exit(2)
    if violations or antennas:
        sys.exit(1)


def route(def_file, nets_file, work):
    os.makedirs(work, exist_ok=True)
    names = read_names(nets_file)
    for attempt in range(1, 5):
        with open(f"{work}/routed_nets.txt", "w") as file:
            file.writelines(f"{name}\n" for name in sorted(names))
        print(f"round {attempt}: routing {len(names)} nets", flush=True)
        status = subprocess.run(["openroad", "-python", "-exit", __file__, "route_once",
                                 def_file, f"{work}/routed_nets.txt", work]).returncode
        if status == 0:
            return
        if status != 2:
            sys.exit(f"routing round {attempt} failed")
        names = sorted(set(names) | set(read_names(f"{work}/blocking_nets.txt")))
    sys.exit("held nets still block the changed ones after four rounds")


# pins and routing of the named nets, as DEF text from the NETS section
def def_routes(def_file, names):
    wanted = set(names)
    stanzas = {}
    current = None
    inside = False
    with open(def_file) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if current is None and stripped.startswith("- ") and stripped.split()[1] in wanted:
                current = stripped.split()[1]
                stanzas[current] = []
            if current is not None:
                stanzas[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    missing = wanted - set(stanzas)
    if missing:
        raise RuntimeError(f"{def_file} lacks {sorted(missing)}")
    routes = {}
    for name, lines in stanzas.items():
        text = " ".join(lines)
        if " + ROUTED " not in text:
            raise RuntimeError(f"{def_file}: {name} is not routed")
        head, routing = text.split(" + ROUTED ", 1)
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))
        routes[name] = (pins, "+ ROUTED " + routing)
    return routes


# every line but placement blockages and the named nets
def other_lines(def_file, names):
    wanted = set(names)
    skipping = False
    with open(def_file) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if stripped.startswith("- ") and len(stripped.split()) > 1:
                skipping = stripped.split()[1] in wanted
            if skipping or line.startswith("BLOCKAGES ") or stripped.startswith("- PLACEMENT"):
                if stripped.endswith(";"):
                    skipping = False
                continue
            yield number, line


# the same encoding that the DEF reader gives a routed net, where TAPER marks a
# default-width path on a net with a non-default rule
def encode(block, net, text):
    tech = block.getTech()
    rule = net.getNonDefaultRule()
    tokens = text.replace(";", " ; ").split()
    if tokens[:2] != ["+", "ROUTED"]:
        raise RuntimeError(f"{net.getName()}: routing does not start with + ROUTED: {text[:80]}")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None

    def new_path(position):
        layer = tech.findLayer(tokens[position])
        if layer is None:
            raise RuntimeError(f"{net.getName()}: unknown layer {tokens[position]}")
        taper = tokens[position + 1] == "TAPER"
        layer_rule = rule.getLayerRule(layer) if rule is not None and not taper else None
        if layer_rule is not None:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        return position + (2 if taper else 1)

    index = new_path(2)
    while tokens[index] not in (";", "+"):
        token = tokens[index]
        if token == "NEW":
            index = new_path(index + 1)
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                raise RuntimeError(f"{net.getName()}: unparsed point {values}")
            index = end + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise RuntimeError(f"{net.getName()}: unparsed patch at token {index}")
            encoder.addRect(*[int(value) for value in tokens[index + 2:index + 6]])
            index += 7
        elif tech.findVia(token) is not None:
            encoder.addTechVia(tech.findVia(token))
            index += 1
        elif block.findVia(token) is not None:
            encoder.addVia(block.findVia(token))
            index += 1
        else:
            raise RuntimeError(f"{net.getName()}: unsupported routing token {token}")
    encoder.end()


def splice(odb_file, nets_file, work, result):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_file)
    block = design.getBlock()
    touched = read_names(nets_file)
    routes = def_routes(f"{work}/routed.def", touched)

    for name in touched:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        encode(block, net, routes[name][1])

    tcl(design, f"write_db {result}.odb")
    tcl(design, f"write_def {result}.def")
    tcl(design, f"write_verilog -remove_cells {{{' '.join(physical_masters(design))}}} {result}.v")

    # each spliced net must read back exactly as the router wrote it, with the same pins
    written = def_routes(f"{result}.def", touched)
    for name in touched:
        if written[name] != routes[name]:
            sys.exit(f"{name}: the spliced net differs from the routed one")

    # The routed DEF must come from this same database, or the held wires were not its own.
    lines = zip_longest(other_lines(f"{work}/scratch.def", touched), other_lines(f"{result}.def", touched))
    for scratch, spliced in lines:
        if scratch is None or spliced is None or scratch[1] != spliced[1]:
            sys.exit(f"{result}.def differs from the routed DEF outside the changed nets: "
                     f"{work}/scratch.def line {scratch and scratch[0]}, {result}.def line {spliced and spliced[0]}")
    print(f"spliced {len(touched)} nets into {result}.odb", flush=True)


if __name__ == "__main__":
    step = sys.argv[1] if len(sys.argv) > 1 else ""
    if step == "route" and len(sys.argv) == 5:
        route(*sys.argv[2:5])
    elif step == "route_once" and len(sys.argv) == 5:
        route_once(*sys.argv[2:5])
    elif step == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:6])
    else:
        sys.exit("usage: metal_route.py route EDITED.def NETS WORK | splice EDITED.odb NETS WORK RESULT")
