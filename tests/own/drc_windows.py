#!/usr/bin/env python3
"""Which windows of a die a set of drc runs covered, from the clips that each run wrote.

The drc check of `signoff run` runs its deck on a draw of windows of a grid
over the die and writes one clipped GDS for each window that it ran
(drc/window*.gds in the run's folder). A clip keeps every shape that
touches its window and a halo, so long wires and straps run out of it, but
its vias on V1 and V2 stay within window and halo (V0 holds longer
shapes): the window is read here from the centre of the vias' extent,
which must be no larger than a window and its halo. Give each run as
SEED=FOLDER; the table lists per run the windows, those that no earlier run
had, and the union, then the first seed that ran each window, north row
first. Exit 0 when every window ran, 1 when some did not, 2 when a run
can't be read.

--write FILE keeps what was read, a line per run (the seed, then each
window as COLUMN,ROW), so that a run's clips can be deleted; --read FILE
takes such a file's runs first, and refuses a line that it can't parse, a
window off the grid, a window twice in a run or a seed twice.
"""

import argparse
import glob
import os
import sys

# ASAP7 GDS layers of V1 and V2, from the kit's KLayout layer map
VIAS = {(21, 0), (25, 0)}
# Largest halo around a window, in um
HALO = 1.0


def windows_of(folder, die, grid):
    import klayout.db as db

    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        raise ValueError(f"{folder}: no drc/window*.gds")
    found = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{clip}: {len(tops)} top cells")
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in VIAS:
                box += tops[0].dbbox_per_layer(index)
        if box.empty():
            raise ValueError(f"{clip}: no via on V1 or V2")
        pitch = (die[0] / grid[0], die[1] / grid[1])
        if box.width() > pitch[0] + 2 * HALO or box.height() > pitch[1] + 2 * HALO:
            raise ValueError(f"{clip}: vias over {box.width():.3f} x {box.height():.3f} um, "
                             f"more than a window of {pitch[0]:.3f} x {pitch[1]:.3f} um and its halo")
        # With vias over less than half a window the centre could lie in a
        # neighbour
        if box.width() < pitch[0] / 2 or box.height() < pitch[1] / 2:
            raise ValueError(f"{clip}: vias over {box.width():.3f} x {box.height():.3f} um only, "
                             f"too little of a window to place it")
        centre_x = (box.left + box.right) / 2
        centre_y = (box.bottom + box.top) / 2
        column = int(centre_x / pitch[0])
        row = int(centre_y / pitch[1])
        if not (0 <= column < grid[0] and 0 <= row < grid[1]):
            raise ValueError(f"{clip}: centre ({centre_x:.3f}, {centre_y:.3f}) um lies outside the die")
        if (column, row) in found:
            raise ValueError(f"{clip}: window ({column}, {row}) twice in one run")
        found.add((column, row))
    return found


def read_list(path, die, grid):
    runs = []
    shape = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("# grid "):
                fields = line.split()
                try:
                    shape = (int(fields[2]), int(fields[3]), float(fields[5]), float(fields[6]))
                except (IndexError, ValueError):
                    raise ValueError(f"{path}:{number}: can't read the grid line")
                if fields[4] != "die" or shape != (grid[0], grid[1], die[0], die[1]):
                    raise ValueError(f"{path}:{number}: written for another grid or die: {line.strip()}")
                continue
            if not line.strip() or line.startswith("#"):
                continue
            if shape is None:
                raise ValueError(f"{path}:{number}: a run before the grid line")
            fields = line.split()
            found = set()
            for field in fields[1:]:
                column, separator, row = field.partition(",")
                if not separator or not column.isdigit() or not row.isdigit():
                    raise ValueError(f"{path}:{number}: {field!r} is not COLUMN,ROW")
                window = (int(column), int(row))
                if not (window[0] < grid[0] and window[1] < grid[1]):
                    raise ValueError(f"{path}:{number}: window {field} lies off the {grid[0]} x {grid[1]} grid")
                if window in found:
                    raise ValueError(f"{path}:{number}: window {field} twice in one run")
                found.add(window)
            if not found:
                raise ValueError(f"{path}:{number}: seed {fields[0]} without windows")
            runs.append((fields[0], found))
    if not runs:
        raise ValueError(f"{path}: no run")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", metavar="SEED=FOLDER")
    parser.add_argument("--read", metavar="FILE", help="runs written earlier by --write, taken first")
    parser.add_argument("--write", metavar="FILE", help="write every run's windows to FILE")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--no-map", action="store_true", help="leave out the map of first seeds")
    args = parser.parse_args()

    runs = []
    try:
        if args.read:
            runs += read_list(args.read, args.die, args.grid)
        for run in args.runs:
            seed, separator, folder = run.partition("=")
            if not separator:
                raise ValueError(f"{run} is not SEED=FOLDER")
            runs.append((seed, windows_of(folder, args.die, args.grid)))
    except (OSError, RuntimeError, ValueError) as error:
        print(f"drc_windows: FAIL, {error}")
        return 2
    if not runs:
        print("drc_windows: FAIL, no run given")
        return 2
    seeds = [seed for seed, _ in runs]
    twice = sorted({seed for seed in seeds if seeds.count(seed) > 1})
    if twice:
        print(f"drc_windows: FAIL, seed {', '.join(twice)} given twice")
        return 2
    if args.write:
        with open(args.write, "w") as stream:
            stream.write("# Generated by tests/own/drc_windows.py --write: the windows of each drc run\n"
                         "# as COLUMN,ROW (row 0 south), a line per run\n"
                         f"# grid {args.grid[0]} {args.grid[1]} die {args.die[0]} {args.die[1]}\n")
            for seed, found in runs:
                stream.write(seed + " " + " ".join(f"{c},{r}" for c, r in sorted(found)) + "\n")

    first = {}
    rows = []
    for seed, found in runs:
        new = found - set(first)
        for window in new:
            first[window] = seed
        rows.append((seed, len(found), len(new), len(first)))

    total = args.grid[0] * args.grid[1]
    print(f"{'seed':>6} {'windows':>8} {'new':>5} {'union':>6}")
    for seed, count, new, union in rows:
        print(f"{seed:>6} {count:>8} {new:>5} {union:>6}")
    if not args.no_map:
        width = max(len(seed) for seed in first.values()) if first else 1
        print("\nfirst seed per window, north row first (. for none):")
        for row in reversed(range(args.grid[1])):
            cells = [first.get((column, row), ".").rjust(width) for column in range(args.grid[0])]
            print(f"{row:>3}  " + " ".join(cells))
    missing = total - len(first)
    if missing:
        print(f"drc_windows: FAIL, {missing} of {total} windows have not run")
        return 1
    print(f"drc_windows: PASS, all {total} windows have run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
