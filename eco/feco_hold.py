"""Hold or release the routed signal nets of a database around the ECO's route."""
import sys
import odb



mode, source, target, held_list = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()

# Hold: every routed signal net but the changed ones becomes special, its wire detached and its shapes
# copied as special wiring, so that the router sees them as fixed and routes only the changed nets.
if mode == "hold":
    changed = set(sys.argv[5].split())
    held = []
    boxes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia()
                    if via is not None:
                        odb.dbSBox_create(swire, via, x, y, "NONE")
                    else:
                        odb.dbSBox_create(swire, shape.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
                boxes += 1
        # The router reads every net's guides, and a special net's stop it (DRT-0218)
        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            via_layer = guide.getViaLayer()
            guides.append(",".join([guide.getLayer().getName(), via_layer.getName() if via_layer else "-",
                                    str(box.xMin()), str(box.yMin()), str(box.xMax()), str(box.yMax()),
                                    str(int(guide.isCongested())), str(int(guide.isConnectedToTerm())),
                                    str(int(guide.isJumper()))]))
        net.clearGuides()
        held.append(f"{net.getName()}\t{wire.getId()}\t{' '.join(guides)}")
        wire.detach()
        net.setSpecial()
    # Pin access stored by the base's route stops the router as it writes its own back (a crash in
    # updateDbAccessPoints), so the route computes it afresh
    indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
    for library in db.getLibs():
        for master in library.getMasters():
            for index in indices:
                master.clearPinAccess(index)
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    stale = list(block.getAccessPoints())
    for point in stale:
        odb.dbAccessPoint.destroy(point)
    print(f"feco-hold: {len(stale)} stored access points cleared")
    with open(held_list, "w") as stream:
        stream.write("\n".join(held) + "\n")
    print(f"feco-hold: {len(held)} nets held, {boxes} shapes copied")

# Release: the special copies go, and each net takes its own wire back
elif mode == "release":
    count = 0
    for line in open(held_list):
        name, wire_id, guides = line.rstrip("\n").split("\t")
        net = block.findNet(name)
        wire = odb.dbWire.getWire(block, int(wire_id))
        if net is None or wire is None:
            sys.exit(f"feco-release: net {name} or its wire {wire_id} is missing")
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        for guide in guides.split():
            layer, via_layer, x1, y1, x2, y2, congested, at_term, jumper = guide.split(",")
            box = odb.Rect(int(x1), int(y1), int(x2), int(y2))
            created = odb.dbGuide.create(net, tech.findLayer(layer),
                                         tech.findLayer(via_layer) if via_layer != "-" else None, box,
                                         congested == "1")
            created.setIsConnectedToTerm(at_term == "1")
            created.setIsJumper(jumper == "1")
        count += 1
    print(f"feco-release: {count} nets released")
else:
    sys.exit(f"feco-hold: unknown mode {mode}")

odb.write_db(db, target)
