#!/usr/bin/env python3
"""Spare island sites of muon_refit."""

import heapq
import math
import sys
from collections import deque


def read_geometry(path):
    """Read the core size, raster step, reach, island size and blocked boxes, in core um."""
    settings = {}
    blocked = []
    rows = []
    lines = []
    kept_clear = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("blocked", "row") and len(fields) == 5:
                (blocked if fields[0] == "blocked" else rows).append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "clear" and len(fields) == 5:
                kept_clear.append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "line" and len(fields) == 3:
                lines.append((float(fields[1]), float(fields[2])))
            elif len(fields) == 2:
                settings[fields[0]] = float(fields[1])
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    for name in ("width", "height", "step", "reach", "island_width", "island_height", "candidate_pitch"):
        if name not in settings:
            raise ValueError(f"{path}: no {name}")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return settings, blocked, rows, lines, kept_clear


def covered_by(start, free, steps):
    """List the free raster cells within a number of 4-connected steps of a start cell."""
    reached = {start: 0}
    queue = deque([start])
    while queue:
        column, row = queue.popleft()
        distance = reached[(column, row)]
        if distance == steps:
            continue
        for neighbour in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
            if neighbour in free and neighbour not in reached:
                reached[neighbour] = distance + 1
                queue.append(neighbour)
    return set(reached)


def main():
    settings, blocked, rows, lines, kept_clear = read_geometry(sys.argv[1])
    step = settings["step"]
    columns = int(settings["width"] // step)
    rows_count = int(settings["height"] // step)

    def inside(x, y, margin_x=0.0, margin_y=0.0, boxes=blocked):
        return any(x1 - margin_x <= x <= x2 + margin_x and y1 - margin_y <= y <= y2 + margin_y
                   for x1, y1, x2, y2 in boxes)

    # Raster cells whose centre lies on a row of cells and outside every blocked box
    def on_row(x, y):
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rows_by_band.get(int(y // step), []))

    rows_by_band = {}
    for box in rows:
        for band in range(int(box[1] // step), int(box[3] // step) + 1):
            rows_by_band.setdefault(band, []).append(box)
    free = {(column, row) for column in range(columns) for row in range(rows_count)
            if on_row((column + 0.5) * step, (row + 0.5) * step)
            and not inside((column + 0.5) * step, (row + 0.5) * step)}

    # Candidate centres where a whole island fits clear of the blocked boxes
    half_width = settings["island_width"] / 2.0
    half_height = settings["island_height"] / 2.0
    pitch = max(1, int(round(settings["candidate_pitch"] / step)))
    candidates = []
    for column in range(0, columns, pitch):
        for row in range(0, rows_count, pitch):
            x = (column + 0.5) * step
            y = (row + 0.5) * step
            if (column, row) not in free or x - half_width < 0 or x + half_width > settings["width"] \
                    or y - half_height < 0 or y + half_height > settings["height"]:
                continue
            if inside(x, y, half_width + step, half_height + step) \
                    or inside(x, y, half_width + step, half_height + step, blocked + kept_clear):
                continue
            candidates.append((column, row))
    reach_steps = int(settings["reach"] // step)
    coverage = {candidate: covered_by(candidate, free, reach_steps) for candidate in candidates}
    print(f"spare sites: {len(free)} free raster cells of {step} um, {len(candidates)} candidate sites", file=sys.stderr)

    # Lay a line of islands along each channel and strip, spaced so that each reaches half the way
    # to the next at the far edge of its band
    chosen = []
    for y, half_height in lines:
        row = pitch * round((y / step - 0.5) / pitch)
        spacing = 2.0 * (reach_steps * step - half_height)
        columns_on_line = [column for column, candidate_row in candidates if candidate_row == row]
        runs = []
        for column in sorted(columns_on_line):
            if runs and column - runs[-1][1] <= pitch:
                runs[-1][1] = column
            else:
                runs.append([column, column])
        for first, last in runs:
            length = (last - first) * step
            count = max(1, math.ceil(length / spacing))
            for index in range(count):
                target = first + (index + 0.5) * (last - first) / count
                nearest = min(range(first, last + 1, pitch), key=lambda column: abs(column - target))
                chosen.append((nearest, row))
    lined = len(chosen)
    unreached = set(free).difference(*(coverage[site] for site in chosen))

    # Fill the gaps out of the lines' reach, choosing greedily the site that reaches most of what is
    # still unreached; a site's gain only falls as others are chosen, so a gain is worked out again
    # only when it comes to the top
    heap = [(-len(coverage[candidate] & unreached), index) for index, candidate in enumerate(candidates)]
    heapq.heapify(heap)
    while unreached and heap:
        _, index = heapq.heappop(heap)
        gain = len(coverage[candidates[index]] & unreached)
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, index))
            continue
        if gain == 0:
            break
        if any(abs(candidates[index][0] - column) * step < settings["island_width"] + step
               and abs(candidates[index][1] - row) * step < settings["island_height"] + step for column, row in chosen):
            continue
        chosen.append(candidates[index])
        unreached -= coverage[candidates[index]]
    if unreached:
        raise SystemExit(f"spare sites: {len(unreached)} raster cells out of reach of every candidate, "
                         f"such as {sorted(unreached)[0]}")

    # Drop any gap island whose cells the others reach too, latest choice first
    for site in list(reversed(chosen[lined:])):
        others = set().union(*(coverage[other] for other in chosen if other != site))
        if free <= others:
            chosen.remove(site)
    print(f"spare sites: {lined} islands on {len(lines)} lines, {len(chosen) - lined} in the gaps", file=sys.stderr)
    print(f"spare sites: {len(chosen)} islands reach every free raster cell within {reach_steps * step:.0f} um",
          file=sys.stderr)
    for column, row in sorted(chosen, key=lambda site: (site[1], site[0])):
        print(f"{(column + 0.5) * step:.2f} {(row + 0.5) * step:.2f}")


if __name__ == "__main__":
    main()
