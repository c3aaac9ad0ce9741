#!/usr/bin/env python3
import argparse
import collections
import re

TRACK_PITCH = {"M3": 0.036, "M5": 0.048, "M7": 0.064}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the strip's edges")
    parser.add_argument("--tile", default="mxu_tile")
    parser.add_argument("--tile-width", type=float, required=True)
    parser.add_argument("--step", type=float, default=1.0)
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = [int(v) / 1000 for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tiles = [(int(x) / 1000, int(y) / 1000) for x, y in re.findall(r"- \S+ %s \+ \w+ \( (-?\d+) (-?\d+) \)" % args.tile, text)]
    left = max(x for x, y in tiles) + args.tile_width
    right = die[2]
    bottom = min(y for x, y in tiles)
    top = max(y for x, y in tiles) + args.tile_width

    spans = collections.defaultdict(list)
    net = None
    for line in open(args.guides):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and words[4] in TRACK_PITCH:
            x0, y0, x1, y1 = (int(v) / 1000 for v in words[:4])
            if x1 > left and x0 < right:
                spans[net].append((y0, y1, words[4]))

    levels = []
    y = bottom + args.step / 2
    while y < top:
        layers = collections.Counter()
        for rects in spans.values():
            crossing = [layer for low, high, layer in rects if low < y < high]
            if crossing:
                layers[crossing[0]] += 1
        levels.append((sum(layers.values()), y, layers))
        y += args.step

    tracks = {layer: int((right - left) / pitch) for layer, pitch in TRACK_PITCH.items()}
    print("east strip %.1f to %.1f um wide %.1f um, vertical tracks %s, %d in all"
          % (left, right, right - left, " ".join("%s %d" % item for item in tracks.items()), sum(tracks.values())))
    for count, y, layers in sorted(levels, key=lambda level: -level[0])[:5]:
        print("y %.1f um: %d nets cross (%s), %.0f%% of the tracks"
              % (y, count, " ".join("%s %d" % item for item in sorted(layers.items())), 100.0 * count / sum(tracks.values())))


if __name__ == "__main__":
    main()
