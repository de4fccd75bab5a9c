#!/usr/bin/env python3
# Writes a spoiled copy of a stitched database, so that scripts/check_chains.py can be seen to fail on
# its scan-data items: one scan flop's SE is moved off the scan_en tree (onto its own D net), and the
# first scan_in port's net gets a functional load (the D pin of a scan flop that is not the chain's).
#   openroad -python -exit scripts/spoil_chains.py IN.odb OUT.odb
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
flops = [i for i in block.getInsts() if re.match(r"SDFHx\d+_ASAP7_75t_", i.getMaster().getName())]
if len(flops) < 2:
    sys.exit("no scan flops to spoil")
victim = flops[0]
se = victim.findITerm("SE")
d_net = victim.findITerm("D").getNet()
se.disconnect()
se.connect(d_net)
print(f"SE of {victim.getName()} moved to {d_net.getName()}")
port_net = block.findBTerm("scan_in[0]").getNet()
loaded = flops[-1].findITerm("D")
loaded.disconnect()
loaded.connect(port_net)
print(f"D of {flops[-1].getName()} moved to {port_net.getName()}")
odb.write_db(db, sys.argv[2])
