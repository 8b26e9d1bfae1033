#!/usr/bin/env python3
# Half-empty tile database for the utilization check

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])

source, target = sys.argv[1:3]

# Remove every second standard cell
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
removed = 0
for index, inst in enumerate(list(block.getInsts())):
    if index % 2 == 0 and not inst.getMaster().isBlock():
        odb.dbInst.destroy(inst)
        removed += 1
odb.write_db(db, target)
print(f"utilization_bad: removed {removed} cells, wrote {target}")
