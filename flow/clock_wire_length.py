# ==============================================================================
# clock_wire_length.py: routed length of each clock net, and wire by layer
# ==============================================================================
# openroad -python -exit flow/clock_wire_length.py ODB OUTPUT
# Writes "NET name length_um" for every clock net with a routed wire, then
# "LAYER name clock_um signal_um" for every routing layer. A database with no
# routed clock wire stops the script with an error.

import sys
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
decoder = odb.dbWireDecoder

clock_by_layer = {}
signal_by_layer = {}
lengths = []
for net in block.getNets():
    wire = net.getWire()
    if not wire:
        continue
    is_clock = net.getSigType() == "CLOCK"
    by_layer = clock_by_layer if is_clock else signal_by_layer
    reader = decoder()
    reader.begin(wire)
    previous = None
    total = 0.0
    opcode = reader.next()
    while opcode != decoder.END_DECODE:
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            previous = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            point = reader.getPoint()
            if previous is not None:
                length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                layer = reader.getLayer().getName()
                by_layer[layer] = by_layer.get(layer, 0.0) + length
                total += length
            previous = (point[0], point[1])
        opcode = reader.next()
    if is_clock:
        lengths.append((net.getName(), total))

if not lengths:
    sys.exit("clock_wire_length.py: no routed clock net in " + sys.argv[1])
with open(sys.argv[2], "w") as out:
    out.write("# Routed clock wire of %s, written by flow/clock_wire_length.py\n" % sys.argv[1].split("/")[-1])
    for name, length in lengths:
        out.write("NET %s %.1f\n" % (name, length))
    for layer in sorted(set(clock_by_layer) | set(signal_by_layer)):
        out.write("LAYER %s %.0f %.0f\n" % (layer, clock_by_layer.get(layer, 0.0), signal_by_layer.get(layer, 0.0)))
    out.write("END\n")
