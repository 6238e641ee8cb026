#!/usr/bin/env python3
# ----------------------------------------------------------------------
# channel_cuts.py      Wires across the top's row channel cuts
# ----------------------------------------------------------------------
"""Count the nets that a global route takes across each row channel.

A net crosses a cut when one of its guide boxes on a horizontal layer
(M2, M4 or M6) lies inside the channel and spans the cut's x. The cuts
are the gaps between slice columns and the middle of each column.
"""

import argparse
import collections

HORIZONTAL = ("M2", "M4", "M6")


def read_boxes(path):
    boxes = {}
    with open(path) as lines:
        for line in lines:
            name, *box = line.split()
            boxes[name] = [int(value) for value in box]
    die = boxes.pop("die")
    return die, boxes


def channels_and_cuts(slices, die_height):
    south_bottom = min(box[1] for box in slices.values())
    south_top = min(box[3] for box in slices.values())
    north_bottom = max(box[1] for box in slices.values())
    north_top = max(box[3] for box in slices.values())
    channels = {
        "north": (north_top, die_height),
        "mid": (south_top, north_bottom),
        "south": (0, south_bottom),
    }
    columns = sorted({(box[0], box[2]) for box in slices.values()})
    cuts = {}
    for index, (left, right) in enumerate(columns):
        cuts[f"column {index}"] = (left + right) // 2
        if index + 1 < len(columns):
            cuts[f"gap {index}-{index + 1}"] = (right + columns[index + 1][0]) // 2
    return channels, dict(sorted(cuts.items(), key=lambda item: item[1]))


def count_crossings(guides, channels, cuts):
    crossing = collections.defaultdict(set)
    net = None
    with open(guides) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                continue
            if len(fields) != 5 or fields[4] not in HORIZONTAL:
                continue
            x_low, y_low, x_high, y_high = (int(value) for value in fields[:4])
            for channel, (bottom, top) in channels.items():
                if y_low < bottom or y_high > top:
                    continue
                for cut, x in cuts.items():
                    if x_low < x < x_high:
                        crossing[(channel, cut)].add(net)
    return crossing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="guide file of the global route")
    parser.add_argument("--boxes", required=True,
                        help="die and slice boxes, a line each: name xmin ymin xmax ymax (dbu)")
    args = parser.parse_args()

    die, slices = read_boxes(args.boxes)
    channels, cuts = channels_and_cuts(slices, die[3])
    crossing = count_crossings(args.guides, channels, cuts)

    print(f"{'channel':<8}" + "".join(f"{cut:>12}" for cut in cuts))
    for channel in channels:
        print(f"{channel:<8}" + "".join(f"{len(crossing[(channel, cut)]):>12}" for cut in cuts))


if __name__ == "__main__":
    main()
