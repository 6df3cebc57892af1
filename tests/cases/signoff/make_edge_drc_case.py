#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_edge_drc_case.py
# Engine with a lone Metal2 sliver, and its marker
# ------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# An engine whose 5 nm Metal2 patch has no via pad beside it, placed once
layout = db.Layout()
layout.dbu = 0.001
metal2 = layout.layer(10, 0)
engine = layout.create_cell("me_engine")
engine.shapes(metal2).insert(db.Box(0, 0, 200, 4000))
engine.shapes(metal2).insert(db.Box(1000, 1000, 1005, 1130))
top = layout.create_cell("me_top")
top.insert(db.CellInstArray(engine.cell_index(), db.Trans(db.Point(100000, 100000))))
layout.write(str(out / "engine_sliver.gds"))

# The marker that a width check gives on it
report = rdb.ReportDatabase("drc")
category = report.create_category("'M2.a'")
cell = report.create_cell("me_top")
item = report.create_item(cell.rdb_id(), category.rdb_id())
item.add_value(db.DEdgePair(db.DEdge(101.0, 101.0, 101.0, 101.13), db.DEdge(101.005, 101.13, 101.005, 101.0)))
report.save(str(out / "back.lyrdb"))
print(f"wrote {out}/engine_sliver.gds and {out}/back.lyrdb")
