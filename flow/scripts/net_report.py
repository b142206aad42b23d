import heapq
import os
import re
from collections import defaultdict

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["NET_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
port = os.environ.get("NET_PORT", "beat_valid")
spef_files = os.environ.get("NET_SPEF", "").split()
wanted_loads = os.environ.get("NET_LOADS", "").split()


# BUFFER TREE
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


tree = []
queue = [block.findBTerm(port).getNet()]
while queue:
    net = queue.pop(0)
    tree.append(net)
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            queue += [term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal()]


# ROUTED WIRES
# Nodes are (x, y, layer). A node that lies inside a segment of its own
# layer splits it, since the router joins branches there without a junction.
def wire_graph(net):
    edges = defaultdict(list)
    segments = []
    cuts = defaultdict(int)
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        last = (path.point.getX(), path.point.getY(), path.layer.getName())
        while iterator.getNextShape(step):
            shape = step.shape
            x, y = step.point.getX(), step.point.getY()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                cut = "V" + bottom[1:]
                cuts[cut] += 1
                edges[(x, y, bottom)].append(((x, y, top), 0.0, cut))
                edges[(x, y, top)].append(((x, y, bottom), 0.0, cut))
                last = (x, y, top if last[2] == bottom else bottom)
            elif shape.isSegment():
                point = (x, y, shape.getTechLayer().getName())
                if point != last:
                    segments.append((last, point))
                last = point
    nodes = set(edges) | {node for segment in segments for node in segment}
    lengths = defaultdict(float)
    for start, end in segments:
        layer = start[2]
        inner = [node for node in nodes if node[2] == layer and node not in (start, end)
                 and (start[0] == end[0] == node[0] or start[1] == end[1] == node[1])
                 and min(start[0], end[0]) <= node[0] <= max(start[0], end[0])
                 and min(start[1], end[1]) <= node[1] <= max(start[1], end[1])]
        chain = sorted([start, end] + inner, key=lambda node: abs(node[0] - start[0]) + abs(node[1] - start[1]))
        for a, b in zip(chain, chain[1:]):
            length = (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
            lengths[layer] += length
            edges[a].append((b, length, layer))
            edges[b].append((a, length, layer))
    return edges, lengths, cuts


def term_boxes(term):
    if isinstance(term, odb.dbITerm):
        return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                for layer, rect in term.getGeometries()]
    return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for pin in term.getBPins() for box in pin.getBoxes()]


def term_nodes(edges, term):
    return [node for node in edges for layer, x0, y0, x1, y1 in term_boxes(term)
            if node[2] == layer and x0 <= node[0] <= x1 and y0 <= node[1] <= y1]


# Shortest routed path from the driver to every node, by length
def paths_from(edges, sources):
    distance = {node: 0.0 for node in sources}
    previous = {}
    heap = [(0.0, node) for node in sources]
    while heap:
        length, node = heapq.heappop(heap)
        if length > distance[node]:
            continue
        for other, step, kind in edges[node]:
            if length + step < distance.get(other, float("inf")):
                distance[other] = length + step
                previous[other] = (node, step, kind)
                heapq.heappush(heap, (length + step, other))
    return distance, previous


# SPEF
# Resistance from the driver to each load, by net and load name
def spef_resistance(path, wanted):
    names = {}
    scale = 1.0
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*R_UNIT":
                scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1000.0}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and re.match(r"^\*\d+$", fields[0]):
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = {"conn": [], "res": []} if name in wanted else None
                if net is not None:
                    nets[name] = net
                section = None
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net = None
            elif net is not None and section == "*CONN" and fields[0] in ("*P", "*I"):
                net["conn"].append((fields[0], fields[1], fields[2]))
            elif net is not None and section == "*RES":
                net["res"].append((fields[1], fields[2], float(fields[3]) * scale))
    result = {}
    for name, net in nets.items():
        graph = defaultdict(list)
        for a, b, resistance in net["res"]:
            graph[a].append((b, resistance))
            graph[b].append((a, resistance))
        driver = [node for kind, node, direction in net["conn"]
                  if (kind, direction) in (("*P", "I"), ("*I", "O"))][0]
        distance = {driver: 0.0}
        heap = [(0.0, driver)]
        while heap:
            total, node = heapq.heappop(heap)
            if total > distance[node]:
                continue
            for other, resistance in graph[node]:
                if total + resistance < distance.get(other, float("inf")):
                    distance[other] = total + resistance
                    heapq.heappush(heap, (total + resistance, other))
        for kind, node, direction in net["conn"]:
            match = re.match(r"^(\*\d+)(:.*)?$", node)
            load = names.get(match.group(1), match.group(1)) + (match.group(2) or "") if match else node
            result[(name, load.replace(":", "/"))] = distance.get(node, float("nan"))
    return result


# REPORT
# One NET line for each net of the tree, then a PATH line for its far load
# (the longest routed path from the driver) and for each load in NET_LOADS.
names = {net.getName() for net in tree}
resistances = [spef_resistance(path, names) for path in spef_files]
print("NET net driver master loads " + " ".join(LAYERS) + " length " + " ".join(CUTS)
      + " guides_" + " guides_".join(LAYERS))
print("PATH net far_load length " + " ".join(LAYERS) + " " + " ".join(CUTS) + " cuts "
      + " ".join(f"R_{os.path.basename(path)}" for path in spef_files))
for net in tree:
    edges, lengths, cuts = wire_graph(net)
    driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    guides = defaultdict(int)
    for guide in net.getGuides():
        guides[guide.getLayer().getName()] += 1
    driver_name = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}" if driver else port
    master = driver.getInst().getMaster().getName() if driver else "port"
    print(f"NET {net.getName()} {driver_name} {master} {len(loads)} "
          + " ".join(f"{lengths[layer]:.2f}" for layer in LAYERS) + f" {sum(lengths.values()):.2f} "
          + " ".join(str(cuts[cut]) for cut in CUTS) + " " + " ".join(str(guides[layer]) for layer in LAYERS))

    distance, previous = paths_from(edges, term_nodes(edges, driver if driver else net.getBTerms()[0]))
    ends = {}
    for load in loads:
        name = f"{load.getInst().getName()}/{load.getMTerm().getName()}"
        reached = [node for node in term_nodes(edges, load) if node in distance]
        if not reached:
            print(f"PATH {net.getName()} {name} unreached")
            continue
        ends[name] = min(reached, key=lambda node: distance[node])
    chosen = [name for name in ends if name in wanted_loads]
    if ends:
        far = max(ends, key=lambda name: distance[ends[name]])
        chosen = [far] + [name for name in chosen if name != far]
    for name in chosen:
        node = ends[name]
        path_lengths = defaultdict(float)
        path_cuts = defaultdict(int)
        while node in previous:
            node, step, kind = previous[node]
            if kind in CUTS:
                path_cuts[kind] += 1
            else:
                path_lengths[kind] += step
        print(f"PATH {net.getName()} {name} {sum(path_lengths.values()):.2f} "
              + " ".join(f"{path_lengths[layer]:.2f}" for layer in LAYERS) + " "
              + " ".join(str(path_cuts[cut]) for cut in CUTS) + f" {sum(path_cuts.values())} "
              + " ".join(f"{table.get((net.getName(), name), float('nan')):.0f}" for table in resistances))
