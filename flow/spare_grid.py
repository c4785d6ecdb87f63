#!/usr/bin/env python3
"""Spare-cell cluster sites of a floorplan, and the routed reach from the rows to them."""
import argparse
import json
import sys
from collections import deque

STEP = 1.0


class Floorplan:
    def __init__(self, core, macros, halo, pitch):
        self.core = core
        self.macros = macros
        self.halo = halo
        self.pitch = pitch
        left, bottom, right, top = core
        self.columns = int((right - left) / STEP)
        self.rows = int((top - bottom) / STEP)
        self.blocked = bytearray(self.columns * self.rows)
        self.free = bytearray(self.columns * self.rows)
        self.forbidden = bytearray(self.columns * self.rows)
        for index in range(self.columns * self.rows):
            x, y = self.centre(index)
            inside = any(self.within(box, x, y) for box in self.macro_boxes())
            near = any(self.within(self.grown(box), x, y) for box in self.macro_boxes())
            self.blocked[index] = inside
            self.free[index] = not near
        self.channels = self.find_channels()
        for box in self.keep_outs():
            for index in range(self.columns * self.rows):
                if self.within(box, *self.centre(index)):
                    self.forbidden[index] = 1

    def macro_boxes(self):
        return [macro["box"] for macro in self.macros]

    def grown(self, box):
        hx, hy = self.halo
        return (box[0] - hx, box[1] - hy, box[2] + hx, box[3] + hy)

    @staticmethod
    def within(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    def centre(self, index):
        column, row = index % self.columns, index // self.columns
        return self.core[0] + (column + 0.5) * STEP, self.core[1] + (row + 0.5) * STEP

    def index(self, x, y):
        column = min(max(int((x - self.core[0]) / STEP), 0), self.columns - 1)
        row = min(max(int((y - self.core[1]) / STEP), 0), self.rows - 1)
        return row * self.columns + column

    def find_channels(self):
        """Tag channels (between the two macros of a tag pair, pins facing in) and the
        recall channel (between the check-bit macro and the recall column)."""
        tags = [macro for macro in self.macros if macro["master"] == "fakeram7_256x34"]
        channels = []
        pairs = {}
        for left in tags:
            same_row = [right for right in tags
                        if right["box"][1] == left["box"][1] and right["box"][0] >= left["box"][2]]
            if not same_row:
                continue
            right = min(same_row, key=lambda macro: macro["box"][0])
            if right["box"][0] - left["box"][2] > STEP:
                pairs.setdefault((round(left["box"][2], 3), round(right["box"][0], 3)), []).append(
                    (left, right))
        for (x0, x1), members in sorted(pairs.items()):
            y0 = min(member[0]["box"][1] for member in members)
            y1 = max(member[0]["box"][3] for member in members)
            column = (min(m[0]["box"][0] for m in members), y0, max(m[1]["box"][2] for m in members), y1)
            channels.append({"kind": "tag", "box": (x0, y0, x1, y1), "column": column})
        checks = [macro for macro in self.macros if macro["master"] == "fakeregfile_64x64"]
        data = [macro for macro in self.macros if macro["master"] == "fakeram7_64x256"]
        for check in checks:
            east = [macro["box"][0] for macro in data if macro["box"][0] > check["box"][2]]
            if east:
                channels.append({"kind": "recall", "box": (check["box"][2], check["box"][1], min(east),
                                                           check["box"][3])})
        return channels

    def keep_outs(self):
        """No cluster in a tag channel's mouth: the band half a pitch below each tag pair
        column, and the channel's lowest pitch."""
        boxes = []
        for channel in self.channels:
            if channel["kind"] != "tag":
                continue
            column = channel["column"]
            boxes.append((column[0], column[1] - self.pitch / 2, column[2], column[1]))
            box = channel["box"]
            boxes.append((box[0], box[1], box[2], box[1] + self.pitch - STEP))
        return boxes

    def distances(self, sources):
        """Routed distance from the nearest source, around the macros."""
        far = float("inf")
        distance = [far] * (self.columns * self.rows)
        queue = deque()
        for x, y in sources:
            start = self.index(x, y)
            distance[start] = 0.0
            queue.append(start)
        while queue:
            here = queue.popleft()
            column, row = here % self.columns, here // self.columns
            for dc, dr in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                c, r = column + dc, row + dr
                if 0 <= c < self.columns and 0 <= r < self.rows:
                    there = r * self.columns + c
                    if not self.blocked[there] and distance[there] > distance[here] + STEP:
                        distance[there] = distance[here] + STEP
                        queue.append(there)
        return distance

    def worst(self, sites):
        distance = self.distances(sites)
        worst_index = max((index for index in range(len(distance)) if self.free[index]),
                          key=lambda index: (distance[index], -index))
        return distance[worst_index], self.centre(worst_index)

    def sites(self, reach):
        chosen = []
        for channel in self.channels:
            box = channel["box"]
            if channel["kind"] == "tag":
                chosen.append(((box[0] + box[2]) / 2, box[1] + self.pitch))
            else:
                chosen.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        chosen += self.lattice(chosen)
        while True:
            distance = self.distances(chosen)
            uncovered = [index for index in range(len(distance))
                         if self.free[index] and distance[index] > reach]
            if not uncovered:
                return self.pruned(chosen, reach)
            farthest = max(uncovered, key=lambda index: (distance[index], -index))
            around = self.distances([self.centre(farthest)])
            candidates = [index for index in range(len(around))
                          if around[index] <= reach and self.free[index] and not self.forbidden[index]
                          and (index % self.columns) % 2 == 0 and (index // self.columns) % 2 == 0]
            if not candidates:
                raise SystemExit(f"spare_grid: no site reaches {self.centre(farthest)}")
            missing = set(uncovered)
            best = max(candidates, key=lambda index: (self.gain(index, missing, reach), -index))
            chosen.append(self.centre(best))

    def lattice(self, chosen):
        """Points of a square grid of one pitch, each moved to the nearest allowed row
        site, and dropped where that lies within half a pitch of a site already taken."""
        left, bottom, right, top = self.core
        allowed = [index for index in range(self.columns * self.rows)
                   if self.free[index] and not self.forbidden[index]]
        points = []
        y = bottom + self.pitch / 2
        while y < top:
            x = left + self.pitch / 2
            while x < right:
                best = min(allowed, key=lambda index: (abs(self.centre(index)[0] - x)
                                                       + abs(self.centre(index)[1] - y), index))
                bx, by = self.centre(best)
                if all(abs(bx - ox) + abs(by - oy) > self.pitch / 2 for ox, oy in chosen + points):
                    points.append((bx, by))
                x += self.pitch
            y += self.pitch
        return points

    def pruned(self, chosen, reach):
        """Drops each later site that the others already cover."""
        mandatory = len(self.channels)
        kept = list(chosen)
        for site in reversed(chosen[mandatory:]):
            trial = [other for other in kept if other != site]
            if self.worst(trial)[0] <= reach:
                kept = trial
        return kept

    def gain(self, start, missing, reach):
        seen = {start}
        queue = deque([(start, 0.0)])
        count = 0
        while queue:
            here, length = queue.popleft()
            count += here in missing
            column, row = here % self.columns, here // self.columns
            for dc, dr in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                c, r = column + dc, row + dr
                if 0 <= c < self.columns and 0 <= r < self.rows:
                    there = r * self.columns + c
                    if there not in seen and not self.blocked[there] and length + STEP <= reach:
                        seen.add(there)
                        queue.append((there, length + STEP))
        return count


def load(path):
    data = json.load(open(path))
    macros = [{"name": m["name"], "master": m["master"], "box": tuple(m["box"])} for m in data["macros"]]
    return Floorplan(tuple(data["core"]), macros, tuple(data["halo"]), data["pitch"]), data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="core, macros, halo and pitch as written by spare_cells.tcl")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    plan, _ = load(args.floorplan)
    sites = plan.sites(args.reach)
    worst, where = plan.worst(sites)
    with open(args.output, "w") as out:
        for x, y in sites:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_grid: {len(sites)} sites, worst reach {worst:.1f} um at ({where[0]:.1f}, {where[1]:.1f})")
    for channel in plan.channels:
        print(f"spare_grid: {channel['kind']} channel {tuple(round(v, 3) for v in channel['box'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
