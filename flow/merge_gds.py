#!/usr/bin/env python3
# ============================================================================
# merge_gds.py                        Routed DEF and cell layouts into GDS
# ============================================================================

import re
import sys

import klayout.db as db


def read_job(path):
    job = {"lef": [], "gds": [], "empty": []}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) != 2:
            continue
        key, value = words[0], words[1].strip()
        if key in ("lef", "gds", "empty"):
            job[key].append(value)
        else:
            job[key] = value
    return job


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: merge_gds.py JOB OUT.gds")
    job = read_job(sys.argv[1])
    out_file = sys.argv[2]

    # Layer map and reader settings from the platform's technology file. Its
    # LEF paths are relative to where it was made, so they are replaced.
    technology = db.Technology()
    technology.load(job["tech"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = job["lef"]
    lefdef.read_lef_with_def = False

    # Cells come in as empty placeholders and take their drawn layout from
    # the cell libraries below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(job["def"], options)
    top = layout.cell(job["top"])
    if top is None:
        raise SystemExit(f"no cell {job['top']} in {job['def']}")

    for gds in job["gds"]:
        layout.read(gds)

    # Every cell below the top needs a layout, but for the allowed blanks
    allowed = [re.compile(pattern) for pattern in job["empty"]]
    missing = []
    blank = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if any(pattern.fullmatch(cell.name) for pattern in allowed):
                blank.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        raise SystemExit(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(out_file, save)

    instances = sum(1 for _ in top.each_inst())
    print(f"GDS: {out_file}, top {top.name}, {instances} instances, "
          f"{len(top.called_cells())} cells, {len(blank)} left blank ({', '.join(sorted(blank))})")


if __name__ == "__main__":
    main()
