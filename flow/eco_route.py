# Detailed routing of an ECO's changed nets alone, on a routed database
#
# The detailed router, started on a routed database, rips up and routes again every net in each window of its
# first pass, so that its memory grows with the whole design (runs/r08-balanced-tree.rst: 33.8 GB at 20% of the
# first pass). Here every net that keeps its wire is held: its wire is detached and its shapes (segments, vias
# and the router's patches) stand in as special wires, which the router treats as fixed. Only the nets with a
# global route and no wire are routed. Where a changed net cannot pass the held wires, the violations that remain
# name the held nets in the way; those are released and routed too in the next round. The held wires are then
# attached again, unchanged.
#
# openroad -python flow/eco_route.py --in DB --out DB --threads N --drc DRC_REPORT --report ECO_REPORT
#   [--end-iter N] [--rounds N] [--antenna-iter N]

import argparse
import os
import re
import shutil
import sys
import time

import odb
from openroad import Design, Tech

RECT = 14
OPCODE_MASK = 0x1F


def log(message):
    print(f"ECO route: {message}", flush=True)


def raw_rects(wire):
    """The patches of a wire, in the order of its encoding: each RECT entry holds dx1, and the three operands
    after it dy1, dx2 and dy2, relative to the last point of its path"""
    rects = []
    count = wire.length()
    index = 0
    while index < count:
        if wire.getOpcode(index) & OPCODE_MASK == RECT:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
            index += 4
        else:
            index += 1
    return rects


def hold(net):
    """Stand the net's wire in as special wires, detach it, and make the net special; return the wire"""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    # The path iterator leaves out patches: take their layer and point from the decoder, their box from the raw
    # entries
    rects = raw_rects(wire)
    if rects:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        taken = 0
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                layer = decoder.getLayer()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            elif opcode == odb.dbWireDecoder.RECT:
                dx1, dy1, dx2, dy2 = rects[taken]
                taken += 1
                x, y = point
                odb.dbSBox_create(swire, layer, x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
                shapes += 1
        if taken != len(rects):
            raise RuntimeError(f"{net.getName()}: {len(rects)} patches encoded, {taken} decoded")
    wire.detach()
    net.setSpecial()
    return wire, shapes


def take_guides(net):
    """Clear a net's guides, which the router would read even for a special net (DRT-0218), and return them"""
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
    net.clearGuides()
    return guides


def give_guides(net, guides):
    for layer, via_layer, box, congested, connected, jumper in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
        guide.setIsConnectedToTerm(connected)
        guide.setIsJumper(jumper)


def run_router(design, block, route, label):
    """One detailed route; the count of violations that it leaves"""
    # With the flow's access points in the database, the router crashed as it wrote its own back (signal 11 in
    # dbITerm::setAccessPoint, after a clean route of 60 nets). Destroyed here, they are computed anew.
    for access_point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(access_point)
    design.evalTclString(route)
    violations = design.evalTclString("drt::detailed_route_num_drvs")
    if not violations.isdigit():
        raise RuntimeError(f"the detailed router did not finish ({label}): {violations}")
    return int(violations)


def drc_nets(path):
    """The nets that the router's report names in its violations"""
    names = set()
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("srcs:"):
                names.update(item[4:] for item in line.split()[1:] if item.startswith("net:"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--end-iter", type=int)
    parser.add_argument("--antenna-iter", type=int, default=0)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reroute-all", action="store_true",
                        help="hold no net: strip every signal wire and route all nets again on their guides")
    parser.add_argument("--release", action="append", default=[], help="a kept net to route again")
    parser.add_argument("--attempt", type=int, default=1)
    parser.add_argument("--keep-wires", action="store_true",
                        help="hold no net as special wires: the router takes every wire as its initial routing, "
                             "routes the nets without one and rips up kept wires only near violations")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.source)
    block = design.getBlock()
    design.evalTclString(f"set_thread_count {args.threads}")

    started = time.time()
    held = {}
    shapes = 0
    to_route = []
    kept = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        if net.getWire() is not None and args.keep_wires:
            kept[net.getName()] = net.getWire().getLength()
        elif net.getWire() is not None and args.reroute_all:
            if not net.getGuides():
                raise RuntimeError(f"net {net.getName()} has a wire but no guides")
            odb.dbWire_destroy(net.getWire())
            to_route.append(net.getName())
        elif net.getWire() is not None:
            # The guides are kept aside, for a held net that is released and routed in a later round
            guides = take_guides(net)
            wire, count = hold(net)
            held[net.getName()] = (net, wire, guides)
            shapes += count
        elif net.getGuides():
            to_route.append(net.getName())
    # A kept wire on a pin that the router's pin access gives no access point stops the router (r18: DRT-1231 on the
    # scan enable pin of u_csr_core.g_displacement[30].entry_value[4], 36 um from any new cell, in the first pass,
    # though pin_access alone finds one). Such nets, named by an earlier attempt, are routed again instead.
    released = []
    for name in args.release:
        net = block.findNet(name)
        if net is None or net.getWire() is None or not net.getGuides():
            raise RuntimeError(f"net {name} to release has no wire or no guides")
        odb.dbWire_destroy(net.getWire())
        del kept[name]
        released.append(name)
        to_route.append(name)
    if released:
        log(f"attempt {args.attempt}: {len(released)} kept nets routed again: {' '.join(released[:20])}")
    summary = [f"{len(held)} routed nets held as {shapes} fixed shapes, {len(kept)} wires kept as initial routing, "
               f"{len(to_route)} nets to route"]
    log(f"{summary[0]} ({time.time() - started:.0f} s)")
    if not to_route:
        raise RuntimeError("no net to route")

    route = f"detailed_route -output_drc {args.drc} -verbose 1"
    if args.end_iter:
        route += f" -droute_end_iter {args.end_iter}"
    violations = None
    rounds = 0
    for rounds in range(1, args.rounds + 1):
        if args.keep_wires:
            design.evalTclString("utl::teeStringBegin")
        try:
            violations = run_router(design, block, route, f"round {rounds}")
        except RuntimeError:
            if not args.keep_wires:
                raise
            pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point",
                              design.evalTclString("utl::teeStringEnd"))
            nets = sorted({block.findITerm(pin).getNet().getName() for pin in pins} - set(args.release))
            if not nets or args.attempt >= 4:
                raise
            # The router's state is not used again: a new session routes with these nets released. It takes this
            # process's place, since beside it (a child process, which this session waited for with its own
            # design and router in memory) the new session was killed for memory in pass 0 of the timing ECO
            # of r19.
            log(f"attempt {args.attempt}: pins without an access point on kept nets: {' '.join(pins)}; "
                f"routing again with {' '.join(nets)} released")
            retry = [arg for arg in sys.argv if not arg.startswith("--attempt")]
            retry += [f"--attempt={args.attempt + 1}"] + [f"--release={name}" for name in nets]
            sys.stdout.flush()
            sys.stderr.flush()
            openroad = shutil.which("openroad")
            if openroad is None:
                raise RuntimeError("openroad is not on PATH for the next attempt")
            os.execv(openroad, ["openroad", "-python", "-exit"] + retry)
        if args.keep_wires:
            design.evalTclString("utl::teeStringEnd")
        log(f"round {rounds}: {violations} violations")
        if violations == 0:
            break
        # Where a changed net cannot pass the held wires, release the held nets that the violations name: their
        # wires are destroyed and the next round routes them too, on their guides
        release = sorted(name for name in drc_nets(args.drc) if name in held)
        if not release or rounds == args.rounds:
            break
        for name in release:
            net, wire, guides = held.pop(name)
            net.destroySWires()
            net.clearSpecial()
            odb.dbWire_destroy(wire)
            if not guides:
                raise RuntimeError(f"released net {name} has no guides")
            give_guides(net, guides)
            to_route.append(name)
        summary.append(f"round {rounds}: {violations} violations, {len(release)} held nets named in them released")
        log(summary[-1])
    antenna_rounds = 0
    while (violations == 0 and antenna_rounds < args.antenna_iter
           and design.evalTclString("check_antennas") not in ("0", "")):
        design.evalTclString("repair_antennas")
        violations = run_router(design, block, route, "after antenna repair")
        antenna_rounds += 1

    # Kept wires that the router changed, by their length
    changed = sorted(name for name, length in kept.items()
                     if block.findNet(name).getWire() is None or block.findNet(name).getWire().getLength() != length)
    if args.keep_wires:
        summary.append(f"{len(changed)} of {len(kept)} kept wires changed by the router: {' '.join(changed[:20])}")
        log(summary[-1])

    # Attach the held wires again
    for net, wire, guides in held.values():
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        give_guides(net, guides)
    unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
    summary.append(f"{violations} violations after {rounds} rounds, {antenna_rounds} antenna rounds, "
                   f"{len(to_route)} nets routed ({len(unrouted)} without a wire), {len(held)} held wires attached "
                   f"again unchanged, {time.time() - started:.0f} s")
    log(summary[-1])
    with open(args.report, "a") as report:
        for line in summary:
            report.write(f"ECO route: {line}\n")
    design.writeDb(args.out)
    log(f"wrote {args.out}")
    if violations or unrouted:
        sys.exit(1)


main()
