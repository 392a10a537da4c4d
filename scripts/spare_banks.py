#!/usr/bin/env python3
"""Pick the centres of a level's spare banks from the placed cells."""
import argparse
import heapq
import sys
import tomllib

STEP = 2.0


def read_targets(path):
    targets = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, x, y, control = line.split()
            targets.append((name, float(x), float(y), control == "1"))
    return targets


def read_boxes(path):
    boxes = []
    if path:
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    boxes.append(tuple(float(value) for value in line.split()[:4]))
    return boxes


def inside(x, y, boxes):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def bin_of(x, y):
    return (int(round(x / STEP)), int(round(y / STEP)))


class Cover:
    """Greedy cover of weighted bins by diamonds of one radius."""

    def __init__(self, bins, candidates, radius):
        self.reach = int(radius / STEP)
        self.bins = dict(bins)
        self.candidates = candidates
        self.lists = []
        for cx, cy in candidates:
            near = []
            for dx in range(-self.reach, self.reach + 1):
                rest = self.reach - abs(dx)
                for dy in range(-rest, rest + 1):
                    key = (cx + dx, cy + dy)
                    if key in self.bins:
                        near.append(key)
            self.lists.append(near)

    def gain(self, index):
        return sum(self.bins.get(key, 0) for key in self.lists[index])

    def pick(self, limit=None):
        heap = [(-self.gain(i), i) for i in range(len(self.candidates)) if self.lists[i]]
        heapq.heapify(heap)
        picked = []
        while self.bins and heap and (limit is None or len(picked) < limit):
            negative, index = heapq.heappop(heap)
            gain = self.gain(index)
            if gain == 0:
                continue
            if gain != -negative:
                heapq.heappush(heap, (-gain, index))
                continue
            picked.append(self.candidates[index])
            for key in self.lists[index]:
                self.bins.pop(key, None)
        return picked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--targets", required=True, help="name, x, y (um) and control flag per line")
    parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--keepout", help="boxes (um) where no bank centre may lie")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules, "rb") as handle:
        rules = tomllib.load(handle)
    level = rules["level"][args.level]
    targets = read_targets(args.targets)
    boxes = read_boxes(args.keepout)
    x0, y0, x1, y1 = args.core

    candidates = []
    for ix in range(int(x0 / STEP) + 1, int(x1 / STEP)):
        for iy in range(int(y0 / STEP) + 1, int(y1 / STEP)):
            if not inside(ix * STEP, iy * STEP, boxes):
                candidates.append((ix, iy))

    # COVER
    every = {}
    control = {}
    for _, x, y, is_control in targets:
        key = bin_of(x, y)
        every[key] = every.get(key, 0) + 1
        if is_control:
            control[key] = control.get(key, 0) + 1
    cover = Cover(every, candidates, level["place_reach_um"])
    banks = [(centre, "cover") for centre in cover.pick()]
    if cover.bins:
        left = sorted(cover.bins)[:5]
        sys.exit(f"spare_banks: {len(cover.bins)} target bins lie beyond every candidate, first {left}")
    if len(banks) > level["banks"]:
        sys.exit(f"spare_banks: cover needs {len(banks)} banks, the level has {level['banks']}")

    # CONTROL UNITS
    # The rest go to the control cells farthest from a bank: at each radius,
    # cells already nearer than it drop out, so later banks fill the gaps.
    radius = level["place_reach_um"] / 2
    while len(banks) < level["banks"] and radius >= STEP:
        reach = int(radius / STEP)
        placed = [centre for centre, _ in banks]
        open_bins = {key: weight for key, weight in control.items()
                     if min(abs(key[0] - bx) + abs(key[1] - by) for bx, by in placed) > reach}
        extra = Cover(open_bins, candidates, radius).pick(level["banks"] - len(banks))
        banks += [(centre, "control") for centre in extra]
        radius /= 2
    if len(banks) < level["banks"]:
        sys.exit(f"spare_banks: only {len(banks)} of {level['banks']} banks found a place")

    with open(args.out, "w") as handle:
        handle.write("# bank\tx_um\ty_um\treason\n")
        for number, ((ix, iy), reason) in enumerate(banks):
            handle.write(f"b{number:02d}\t{ix * STEP:.3f}\t{iy * STEP:.3f}\t{reason}\n")
    print(f"spare_banks: {len(banks)} banks, {sum(r == 'cover' for _, r in banks)} to cover "
          f"{len(targets)} cells within {level['place_reach_um']} um")


if __name__ == "__main__":
    main()
