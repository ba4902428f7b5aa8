import os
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


def wiring(block):
    return {net.getName(): raw(net.getWire()) for net in block.getNets() if not net.isSpecial()}


# The changed nets are routed again in the whole database, so that the detailed router checks
# their new wires against every other wire, corners included. It leaves alone a routed net
# without a guide, so only the changed nets keep theirs.
def route(odb_file, nets_file, work, result):
    os.makedirs(work, exist_ok=True)
    for name in ("route_drc.rpt", "antennas.txt", "routed_nets.txt", "congestion.rpt"):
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
    before = wiring(block)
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
    for net in block.getNets():
        if net.getName() in touched:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
        else:
            net.clearGuides()
    unguided = [name for name in sorted(touched) if not list(block.findNet(name).getGuides())]
    if unguided:
        sys.exit(f"no global route for {' '.join(unguided)}")

    # The router stops on a net with wires above its top layer (DRT-0415), so it gets the flow's
    # layers. The changed nets follow their guides, and the frozen layers are checked afterwards.
    tcl(design, "set_routing_layers -signal M2-M7 -clock M4-M7")
    tcl(design, f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_ITERATIONS']} "
                f"-output_drc {work}/route_drc.rpt -verbose 1")
    antennas = int(tcl(design, f"check_antennas -report_file {work}/antennas.txt"))

    # every net whose wires the router changed, the changed nets and any neighbour it moved
    after = wiring(block)
    rerouted = sorted(name for name in after if after[name] != before.get(name))
    with open(f"{work}/routed_nets.txt", "w") as file:
        file.writelines(f"{name}\n" for name in rerouted)
    neighbours = sorted(set(rerouted) - touched)
    print(f"rerouted {len(rerouted)} nets, {len(neighbours)} of them neighbours: {' '.join(neighbours)}", flush=True)
    for name in sorted(touched):
        if block.findNet(name).getWire() is None:
            sys.exit(f"{name} has no wire after routing")

    tcl(design, f"write_db {result}.odb")
    tcl(design, f"write_def {result}.def")
    tcl(design, f"write_verilog -remove_cells {{{' '.join(physical_masters(design))}}} {result}.v")

    with open(f"{work}/route_drc.rpt") as file:
        violations = file.read().count("violation type:")
    print(f"router violations: {violations}, antenna violations: {antennas}", flush=True)
    if violations or antennas:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "route":
        route(*sys.argv[2:6])
    else:
        sys.exit("usage: metal_route.py route EDITED.odb NETS WORK RESULT")
