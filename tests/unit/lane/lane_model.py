#!/usr/bin/env python3
"""Lane reference model and stimulus writer for the dfu_lane unit test."""

import argparse
import random
import sys
from pathlib import Path

LANE_LATENCY = 13
SECTORS = {
    (False, False, False): 0,
    (False, False, True): 1,
    (False, True, True): 2,
    (False, True, False): 3,
    (True, True, False): 4,
    (True, True, True): 5,
    (True, False, True): 6,
    (True, False, False): 7,
}


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def weigh(taps, gain, offset, weight, threshold):
    a0, a1, a2, a3 = taps
    i_value = a0 - a2
    q_value = a1 - a3
    tap_sum = a0 + a1 + a2 + a3
    saturated = any(tap > threshold for tap in taps)
    major = abs(q_value) > abs(i_value)
    sector = SECTORS[(q_value < 0, i_value < 0, major)]
    variance = max(((gain * tap_sum) >> 8) + offset, 1)
    exponent = variance.bit_length() - 1
    if exponent < 8:
        fraction = (variance << (8 - exponent)) - 256
    else:
        fraction = (variance >> (exponent - 8)) - 256
    reciprocal = (1 << 17) // (256 + fraction)
    w = min(8191, (weight * reciprocal) >> exponent)
    return i_value, q_value, saturated, sector, w, (i_value * w) >> 10, (q_value * w) >> 10


def distance(a, b):
    d = (a - b) % 8
    return min(d, 8 - d)


class Entry:
    def __init__(self):
        self.isum = 0
        self.qsum = 0
        self.wsum = 0
        self.reference = 0
        self.rejects = 0
        self.valid = False
        self.saturated = False
        self.rejected = False

    def copy(self):
        other = Entry()
        other.__dict__.update(self.__dict__)
        return other


def finalize(entry):
    width = 1
    while not all(-(1 << (width - 1)) <= s <= (1 << (width - 1)) - 1 for s in (entry.isum, entry.qsum)):
        width += 1
    if width <= 16:
        mi, mq = entry.isum << (16 - width), entry.qsum << (16 - width)
    else:
        mi, mq = entry.isum >> (width - 16), entry.qsum >> (width - 16)
    confidence = (entry.wsum >> 8) if entry.valid else 0
    return ((mi & 0xFFFF) | (mq & 0xFFFF) << 16 | confidence << 32 | width << 40
            | int(entry.rejected) << 45 | int(entry.saturated) << 46 | int(entry.valid) << 47)


def update(entries, token):
    key = (token["bank"], token["group"])
    i_value, q_value, saturated, sector, w, wi, wq = weigh(
        token["taps"], token["gain"], token["offset"], token["weight"], token["threshold"])
    base = Entry() if token["first"] else entries.get(key, Entry()).copy()
    rejected = False
    if saturated:
        base.saturated = True
    elif not base.valid:
        base.isum, base.qsum, base.wsum, base.reference = wi, wq, w, sector
        base.valid = True
    elif distance(sector, base.reference) > token["tolerance"]:
        base.rejects = min(7, base.rejects + 1)
        base.rejected = True
        rejected = True
    else:
        base.isum = wrap_signed(base.isum + wi, 19)
        base.qsum = wrap_signed(base.qsum + wq, 19)
        base.wsum = (base.wsum + w) & 0xFFFF
    entries[key] = Entry() if token["last"] else base
    pixel = finalize(base) if token["last"] else 0
    return {"rejected": rejected, "saturated": saturated, "pixel": pixel}


class Stimulus:
    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.positions = 4 // lanes
        self.rng = rng
        self.cycles = []

    def idle(self, count=1):
        self.cycles.extend([None] * count)

    def beat(self, group, fields, taps_of_slot, gap=0):
        # at LANES = 2 a beat takes two cycles, one per slot
        for slot in range(self.positions):
            token = dict(fields)
            token["slot"] = slot
            token["group"] = group
            token["taps"] = taps_of_slot(slot)
            token["bank"] = 2 * slot + fields["freq"]
            self.cycles.append(token)
        self.idle(gap)


def subframe_table(rng, style):
    table = []
    for freq in (0, 1):
        for index in range(4):
            if style == "extreme":
                gain = rng.choice([0, 1, 0xFFFF, rng.randrange(1 << 16)])
                offset = rng.choice([0, 1, 0xFFFF, rng.randrange(1 << 16)])
                weight = rng.choice([0, 1, 0xFFFF, rng.randrange(1 << 16)])
            elif style == "random":
                gain = rng.randrange(1 << 16)
                offset = rng.randrange(1 << 16)
                weight = rng.randrange(1 << 16)
            else:
                gain = rng.randrange(128, 1024)
                offset = rng.randrange(16, 2048)
                weight = rng.randrange(64, 4096) << index
            table.append({"gain": gain, "offset": offset, "weight": weight, "freq": freq,
                          "first": index == 0, "last": index == 3})
    return table


def random_taps(rng, style):
    if style == "extreme":
        return [rng.choice([0, 4095, rng.randrange(4096)]) for _ in range(4)]
    if style == "bright":
        return [rng.randrange(3900, 4096) for _ in range(4)]
    centre = rng.randrange(600, 3500)
    swing = rng.randrange(0, 600)
    return [max(0, min(4095, centre + rng.randrange(-swing, swing + 1))) for _ in range(4)]


def add_burst(stim, rng, groups, order, style, tolerance, threshold, gap_choices):
    table = subframe_table(rng, "extreme" if style == "extreme" else "random" if style == "random" else "real")
    if order == "interleaved":
        sequence = [table[index + 4 * freq] for index in range(4) for freq in (0, 1)]
    else:
        sequence = table
    phase_of = {(g, s): rng.randrange(8) for g in groups for s in range(stim.positions)}

    def taps_for(group, fields):
        def taps_of_slot(slot):
            if style == "bright" and (fields["first"] or rng.random() < 0.4):
                return random_taps(rng, "bright")
            taps = random_taps(rng, "extreme" if style == "extreme" else "normal")
            if style == "aligned":
                # steer most subframes near one phase so that votes pass
                octant = (phase_of[(group, slot)] + rng.choice([0, 0, 0, 1, 7, 4])) % 8
                amplitude = rng.randrange(100, 1500)
                centre = 2048
                vectors = [(1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1)]
                di, dq = vectors[octant]
                taps = [centre + di * amplitude // 2, centre + dq * amplitude // 2,
                        centre - di * amplitude // 2, centre - dq * amplitude // 2]
            return taps
        return taps_of_slot

    def fields_of(entry):
        fields = dict(entry)
        fields["tolerance"] = tolerance
        fields["threshold"] = threshold
        return fields

    if order in ("pixel", "interleaved"):
        for group in groups:
            for entry in sequence:
                fields = fields_of(entry)
                stim.beat(group, fields, taps_for(group, fields), rng.choice(gap_choices))
    else:
        for entry in sequence:
            for group in groups:
                fields = fields_of(entry)
                stim.beat(group, fields, taps_for(group, fields), rng.choice(gap_choices))


def add_random(stim, rng, beats, group_count, gap_choices):
    for _ in range(beats):
        fields = {
            "gain": rng.randrange(1 << 16), "offset": rng.randrange(1 << 16),
            "weight": rng.randrange(1 << 16), "freq": rng.randrange(2),
            "first": rng.random() < 0.2, "last": rng.random() < 0.2,
            "tolerance": rng.randrange(8),
            "threshold": rng.choice([4095, 4095, 4095, rng.randrange(3000, 4096)]),
        }
        group = rng.randrange(group_count)
        stim.beat(group, fields, lambda slot: [rng.randrange(4096) for _ in range(4)],
                  rng.choice(gap_choices))


def build(lanes, seed):
    rng = random.Random(seed)
    stim = Stimulus(lanes, rng)
    back_to_back = [0]
    some_gaps = [0, 0, 0, 1, 2, 3]
    stim.idle(3)

    # same entry on consecutive beats, the tightest recurrence
    add_burst(stim, rng, [5], "pixel", "real", 7, 4095, back_to_back)
    add_burst(stim, rng, [6, 7], "interleaved", "real", 7, 4095, back_to_back)
    add_burst(stim, rng, [9], "pixel", "aligned", 1, 4095, back_to_back)

    # saturated first subframes must not set the reference
    add_burst(stim, rng, [10, 11], "pixel", "bright", 1, 3800, back_to_back)
    add_burst(stim, rng, [12], "interleaved", "bright", 0, 3950, some_gaps)

    # tight tolerance gives rejects
    add_burst(stim, rng, [13, 14, 15], "pixel", "normal", 0, 4095, back_to_back)
    add_burst(stim, rng, list(range(16, 24)), "subframe", "aligned", 1, 4095, some_gaps)

    # full-scale values
    add_burst(stim, rng, [30, 31], "pixel", "extreme", 2, 4095, back_to_back)
    add_burst(stim, rng, [127, 0], "interleaved", "extreme", 4, 4000, back_to_back)
    add_burst(stim, rng, list(range(40, 44)), "subframe", "random", 3, 4095, back_to_back)

    # random flags and spacing over few groups, so that every forwarding distance occurs
    add_random(stim, rng, 3000, 3, some_gaps)
    add_random(stim, rng, 2000, 2, back_to_back)
    for _ in range(20):
        add_burst(stim, rng, rng.sample(range(128), rng.randrange(1, 4)),
                  rng.choice(["pixel", "interleaved", "subframe"]),
                  rng.choice(["real", "aligned", "bright", "normal", "extreme"]),
                  rng.randrange(8), rng.choice([4095, 4000, 3900]), some_gaps)
    stim.idle(LANE_LATENCY + 4)
    return stim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(2, 4), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    stim = build(args.lanes, args.seed)
    entries = {}
    counts = {"tokens": 0, "fused": 0, "rejected": 0, "saturated": 0}
    recurrence = {}
    last_seen = {}
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as stim_file, open(args.out / "expected.hex", "w") as expect_file:
        for cycle, token in enumerate(stim.cycles):
            if token is None:
                stim_file.write("%032x\n" % 0)
                expect_file.write("%016x\n" % 0)
                continue
            word = (1 | token["slot"] << 1 | token["group"] << 2
                    | sum(tap << (9 + 12 * k) for k, tap in enumerate(token["taps"]))
                    | token["gain"] << 57 | token["offset"] << 73 | token["weight"] << 89
                    | token["freq"] << 105 | int(token["first"]) << 106 | int(token["last"]) << 107
                    | token["tolerance"] << 108 | token["threshold"] << 111)
            stim_file.write("%032x\n" % word)
            key = (token["bank"], token["group"])
            if key in last_seen and not token["first"]:
                spacing = min(cycle - last_seen[key], 4)
                recurrence[spacing] = recurrence.get(spacing, 0) + 1
            last_seen[key] = cycle
            result = update(entries, token)
            counts["tokens"] += 1
            counts["fused"] += int(token["last"])
            counts["rejected"] += int(result["rejected"])
            counts["saturated"] += int(result["saturated"])
            expected = (1 | int(token["last"]) << 1 | int(result["rejected"]) << 2
                        | int(result["saturated"]) << 3 | result["pixel"] << 4)
            expect_file.write("%016x\n" % expected)
        stim_file.write("%032x\n" % (1 << 127))
        expect_file.write("%016x\n" % 0)
    print("lane model: LANES=%d seed %d, %d cycles, %d tokens, %d fused, %d rejected, %d saturated"
          % (args.lanes, args.seed, len(stim.cycles), counts["tokens"], counts["fused"],
             counts["rejected"], counts["saturated"]))
    print("lane model: reads of a live entry by spacing in cycles (4 means 4 or more): %s"
          % ", ".join("%d: %d" % item for item in sorted(recurrence.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
