import os
import re
import sys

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


def raw(wire):
    if wire is None:
        return None
    return ([wire.getOpcode(index) for index in range(wire.length())],
            [wire.getData(index) for index in range(wire.length())])


def shapes(wire):
    found = set()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                found.add(("via", via.getName(), shape.point.getX(), shape.point.getY()))
            else:
                found.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer, x1, y1, x2, y2 in patches(wire):
        found.add((layer.getName(), x1, y1, x2, y2))
    return found


def wiring(block):
    return {net.getName(): raw(net.getWire()) for net in block.getNets() if not net.isSpecial()}


# The changed nets are routed again in a session on the whole database, so that the detailed
# router checks their new wires against every other wire, corners included. It leaves alone a
# routed net without a guide, so only the changed nets keep theirs, and a held net that blocks
# one of them is listed with the change. The clock nets lose their non-default rule in this
# session: read back with it, they showed 248 spacings to the rails on M1 and M2. Held as
# special wiring instead, they left the router without an access point for a pin (DRT-0300).
def route(odb_file, nets_file, work):
    os.makedirs(work, exist_ok=True)
    for name in ("route_drc.rpt", "antennas.txt", "routed_nets.txt", "congestion.rpt", "routed.def"):
        if os.path.exists(f"{work}/{name}"):
            os.remove(f"{work}/{name}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_file)
    block = design.getBlock()

    touched = set(read_names(nets_file))
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            sys.exit(f"{name} is not a signal net of {odb_file}")
        if net.getNonDefaultRule() is not None:
            sys.exit(f"{name} has a non-default rule")
    before = wiring(block)
    # the router writes some held nets back in another encoding, so they are compared shape by shape
    before_shapes = {net.getName(): shapes(net.getWire()) for net in block.getNets() if not net.isSpecial()}
    unrouted = [name for name, wire in before.items()
                if wire is None and name not in touched
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        sys.exit(f"unrouted but not listed as changed: {' '.join(sorted(unrouted)[:10])}")
    tcl(design, f"set_thread_count {os.environ['THREADS']}")

    # Global routing of every net gives the changed ones their guides, on the layers below the
    # straps' vias. The incremental router left the nets that the change created without one.
    layers = os.environ["ECO_SIGNAL_LAYERS"]
    tcl(design, f"set_routing_layers -signal {layers} -clock {layers}")
    tcl(design, f"set_global_routing_layer_adjustment {layers} {os.environ['ROUTE_ADJUSTMENT']}")
    tcl(design, f"global_route -allow_congestion -congestion_report_file {work}/congestion.rpt")
    ruled = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        if net.getName() in touched:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            continue
        net.clearGuides()
        if net.getNonDefaultRule() is not None:
            net.setNonDefaultRule(None)
            ruled.append(net.getName())
    print(f"{len(ruled)} clock nets routed with a non-default rule keep their wires without it", flush=True)
    unguided = [name for name in sorted(touched) if not list(block.findNet(name).getGuides())]
    if unguided:
        sys.exit(f"no global route for {' '.join(unguided)}")

    # The router stops on a net with wires above its top layer (DRT-0415), so it gets the flow's
    # layers. The changed nets follow their guides, and the frozen layers are checked afterwards.
    tcl(design, "set_routing_layers -signal M2-M7 -clock M4-M7")
    tcl(design, f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_ITERATIONS']} "
                f"-output_drc {work}/route_drc.rpt -verbose 1")
    antennas = int(tcl(design, f"check_antennas -report_file {work}/antennas.txt"))
    tcl(design, f"write_def {work}/routed.def")

    # every net whose wires the router changed, the changed nets and any neighbour it moved
    after = wiring(block)
    rerouted = sorted(name for name in after if after[name] != before.get(name)
                      and (name in touched or shapes(block.findNet(name).getWire()) != before_shapes[name]))
    with open(f"{work}/routed_nets.txt", "w") as file:
        file.writelines(f"{name}\n" for name in rerouted)
    moved = sorted(set(rerouted) & set(ruled))
    print(f"clock nets with a non-default rule among them: {' '.join(moved) or 'none'}", flush=True)
    neighbours = sorted(set(rerouted) - touched)
    print(f"rerouted {len(rerouted)} nets, {len(neighbours)} of them neighbours: {' '.join(neighbours)}", flush=True)
    for name in sorted(touched):
        if block.findNet(name).getWire() is None:
            sys.exit(f"{name} has no wire after routing")

    with open(f"{work}/route_drc.rpt") as file:
        violations = file.read().count("violation type:")
    print(f"router violations: {violations}, antenna violations: {antennas}", flush=True)
    if violations or antennas:
        sys.exit(1)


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


# the rerouted nets' wires, from the routing session's DEF into the edited database
def splice(odb_file, work, result):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_file)
    block = design.getBlock()
    rerouted = read_names(f"{work}/routed_nets.txt")
    routes = def_routes(f"{work}/routed.def", rerouted)

    for name in rerouted:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        encode(block, net, routes[name][1])

    tcl(design, f"write_db {result}.odb")
    tcl(design, f"write_def {result}.def")
    tcl(design, f"write_verilog -remove_cells {{{' '.join(physical_masters(design))}}} {result}.v")

    # each spliced net must read back exactly as the router wrote it, with the same pins
    written = def_routes(f"{result}.def", rerouted)
    for name in rerouted:
        if written[name] != routes[name]:
            sys.exit(f"{name}: the spliced net differs from the routed one")
    print(f"spliced {len(rerouted)} nets into {result}.odb", flush=True)


if __name__ == "__main__":
    step = sys.argv[1] if len(sys.argv) > 1 else ""
    if step == "route" and len(sys.argv) == 5:
        route(*sys.argv[2:5])
    elif step == "splice" and len(sys.argv) == 5:
        splice(*sys.argv[2:5])
    else:
        sys.exit("usage: metal_route.py route EDITED.odb NETS WORK | splice EDITED.odb WORK RESULT")
