#!/usr/bin/env python3
"""Clipper schedule bound: the least cycles that each resource allows, for each clip phase.

clip_schedule.py [--lanes 1,2,3]

The structure is the specification's: one pass engine that reads one polygon vertex a cycle, the
first pass from the clip queue and later ones from the polygon buffer, which also serves the fan
readout. A second structure, with two pass streams (one a memory) and the fan readout taken off
the buffer's read port, is bounded beside it, and so is a buffer of two banks at two lanes.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "clipper"))

import pac_model  # noqa: E402

TARGET = 5.0
ENTRIES = 32
BANK_ENTRIES = 32
BANK_LANES = 2
PORTS = ("bank 0 read port", "bank 1 read port", "bank 0 write port", "bank 1 write port",
         "queue read port")


def contexts(lanes):
    """Triangles in flight: eight at one lane, sixteen with two lanes or more."""
    return 8 if lanes == 1 else 16

USER_PLANES = 0x3C0

# Cycles from a pass engine read to the walker's edge that ends at that vertex, and from a lane
# job's start to its buffer write (specification, Clipper structure)
WALKER_DELAY = 7
LANE_LONG = 17
LANE_SHORT = 15
JOB_CYCLES_LONG = 5
JOB_CYCLES_SHORT = 3


def passes(vertices3, mask, config):
    """Every pass that the clipper runs, with its input and output polygons."""
    polygon = pac_model.source_polygon(vertices3)
    result = []
    for plane in range(pac_model.PLANES):
        if not (mask >> plane) & 1:
            continue
        after = mask & ~((1 << (plane + 1)) - 1)
        output, cuts = pac_model.clip_pass(polygon, plane, config)
        distances = [pac_model.vertex_distance(v.words, plane, config) for v in polygon]
        inside = [pac_model.pac_fp.is_inside(d) for d in distances]
        sources = output_sources(polygon, output, cuts, inside)
        result.append(dict(plane=plane, before=len(polygon), after=len(output), cuts=cuts,
                           inside=inside, sources=sources, long=bool(after & USER_PLANES)))
        polygon = output
        if len(polygon) < 3:
            polygon = []
            break
    return result, len(polygon)


def output_sources(polygon, output, cuts, inside):
    """Source of each output vertex of a pass: ("kept", i), or ("cut", i) on edge i to i + 1."""
    count = len(polygon)
    limit = count + 1
    sources = []

    # Follow the emission order of the model's pass, limit included
    for i in range(count):
        if inside[i] and len(sources) < limit:
            sources.append(("kept", i))
        if inside[i] != inside[(i + 1) % count] and len(sources) < limit:
            sources.append(("cut", i))

    # Check the order against the pass's own output
    kept = sum(kind == "kept" for kind, _ in sources)
    assert kept + cuts == len(output) == len(sources), (kept, cuts, len(output))
    for (kind, i), vertex in zip(sources, output):
        if kind == "kept":
            assert vertex is polygon[i]
        else:
            assert vertex.cut and all(vertex is not v for v in polygon)
    return sources


def triangle_use(record):
    """Port, lane and entry use of one triangle in the structure of the specification."""
    vertices3, mask, config = record
    run, fan = passes(vertices3, mask, config)
    use = dict(engine=0, queue=4, buffer_pass=0, fan=fan, write=0, lane=0, cuts=0)
    for index, step in enumerate(run):
        use["engine"] += step["before"]
        if index == 0:
            use["write"] += sum(step["inside"])
        else:
            use["buffer_pass"] += step["before"]
        use["write"] += step["cuts"]
        use["cuts"] += step["cuts"]
        use["lane"] += step["cuts"] * (JOB_CYCLES_LONG if step["long"] else JOB_CYCLES_SHORT)
    use["buffer"] = use["buffer_pass"] + use["fan"]
    use["entry_cycles"], use["residency"] = residency(run, fan)
    return use


def residency(run, fan):
    """Entry-cycles and context cycles of one triangle with no wait for any resource."""
    start = 0
    held = []
    entry_cycles = 0
    for index, step in enumerate(run):
        count = step["before"]
        inside = step["inside"]
        writes = []
        kept = []
        for i in range(count):
            edge = start + i + WALKER_DELAY
            if inside[i]:
                kept.append(held[i] if index > 0 else edge)
            elif index > 0:
                entry_cycles += edge - held[i]
            if inside[i] != inside[(i + 1) % count]:
                kept.append(edge)
                writes.append(edge + 1 + (LANE_LONG if step["long"] else LANE_SHORT))
        held = kept[:step["after"]]
        end = start + count + WALKER_DELAY
        start = max([end] + [w + 1 for w in writes])
    for k, allocated in enumerate(held):
        entry_cycles += start + k + 1 - allocated
    return entry_cycles, start + len(held) + 1


def bank_use(run, fan, first_bank):
    """Reads, writes and entry-cycles of each bank when pass j of a triangle writes bank first + j.

    A later pass leaves its kept vertices where they are, so it reads from both banks once a
    polygon has cuts of two passes. The timing is that of residency(), with no wait.
    """
    reads = [0, 0]
    writes = [0, 0]
    fan_reads = [0, 0]
    entry_cycles = [0, 0]
    start = 0
    held = []
    for index, step in enumerate(run):
        bank = (first_bank + index) % 2
        count = step["before"]
        inside = step["inside"]
        edges = [start + i + WALKER_DELAY for i in range(count)]

        # Read the input polygon and free the entries of dropped vertices
        if index > 0:
            for i, (home, allocated) in enumerate(held):
                reads[home] += 1
                if not inside[i]:
                    entry_cycles[home] += edges[i] - allocated

        # Place each output vertex
        output = []
        for kind, i in step["sources"]:
            if kind == "kept" and index > 0:
                output.append(held[i])
            else:
                writes[bank] += 1
                output.append((bank, edges[i]))
        held = output

        # Start the next pass after the walk and the last lane write
        lane = LANE_LONG if step["long"] else LANE_SHORT
        cut_writes = [edges[i] + 2 + lane for kind, i in step["sources"] if kind == "cut"]
        start = max([start + count + WALKER_DELAY] + cut_writes)

    # Read the fan out and free its entries
    for k, (home, allocated) in enumerate(held):
        if fan:
            fan_reads[home] += 1
        entry_cycles[home] += start + k + 1 - allocated
    return dict(reads=reads, writes=writes, fan_reads=fan_reads, entry_cycles=entry_cycles)


def locked_phases():
    """Triangles of the testbench's clip and long-clip phases, as the case generator draws them."""
    import gen_cases

    captured = []
    original = pac_model.clip_polygon

    def record(vertices3, mask, config):
        captured.append((list(vertices3), mask, config))
        return original(vertices3, mask, config)

    spans = {}

    def wrap(name, function):
        def phase(case, config, *args, **kwargs):
            first = len(captured)
            function(case, config, *args, **kwargs)
            spans[name] = (first, len(captured))
        return phase

    pac_model.clip_polygon = record
    gen_cases.clip_phase = wrap("clip", gen_cases.clip_phase)
    gen_cases.long_clip_phase = wrap("long clip", gen_cases.long_clip_phase)
    try:
        gen_cases.build_workload()
    finally:
        pac_model.clip_polygon = original
    return {name: captured[a:b] for name, (a, b) in spans.items()}


def unit_phases():
    """Triangles of the clipper unit bench's workload and long-clip mixes."""
    import clip_cases

    phases = {}
    for name, mix, config_name, seed in (("unit workload", "workload", "default", 3),
                                         ("unit long clip", "longclip", "user", 4)):
        config = clip_cases.CONFIGS[config_name]
        cases = clip_cases.make_cases(seed, 400, mix, config)
        phases[name] = [([pac_model.Entry(b) for b in bits], mask, config) for bits, mask, _ in cases]
    return phases


def bound(records, lanes, streams=1):
    """Cycles each resource needs over the triangles after the first, and the figure it allows."""
    uses = [triangle_use(r) for r in records]
    counted = uses[1:]
    interpolated = sum(u["cuts"] for u in counted)
    total = {key: sum(u[key] for u in counted) for key in counted[0]}
    if streams == 1:
        cycles = {
            "engine reads": total["engine"],
            "buffer read port": total["buffer"],
        }
    else:
        cycles = {
            "later-pass stream": total["buffer_pass"],
        }
    cycles.update({
        "queue read port": total["queue"],
        "buffer write port": total["write"],
        "lanes": total["lane"] / lanes,
        "buffer entries": total["entry_cycles"] / ENTRIES,
        "contexts": total["residency"] / contexts(lanes),
    })
    allowed = TARGET * interpolated / lanes
    return len(counted), interpolated, total, cycles, allowed


def bank_bound(records, lanes):
    """As bound(), for the two-bank polygon buffer, with the bank rule's split of every port."""
    counted = []
    for index, record in enumerate(records):
        use = triangle_use(record)
        run, fan = passes(*record)
        banks = bank_use(run, fan, index % 2)

        # Check the split against the one-bank counts
        assert sum(banks["reads"]) == use["buffer_pass"]
        assert sum(banks["fan_reads"]) == use["fan"]
        assert sum(banks["writes"]) == use["write"]
        assert sum(banks["entry_cycles"]) == use["entry_cycles"]
        if index > 0:
            counted.append((use, banks))

    def total(key, bank=None):
        if bank is None:
            return sum(use[key] for use, _ in counted)
        return sum(banks[key][bank] for _, banks in counted)

    interpolated = total("cuts")
    cycles = {}
    for bank in (0, 1):
        cycles[f"bank {bank} read port"] = total("reads", bank) + total("fan_reads", bank)
    for bank in (0, 1):
        cycles[f"bank {bank} write port"] = total("writes", bank)
    cycles.update({
        "queue read port": total("queue"),
        "engine reads": total("engine"),
        "fan readout": total("fan"),
        "lanes": total("lane") / lanes,
        "bank 0 entries": total("entry_cycles", 0) / BANK_ENTRIES,
        "bank 1 entries": total("entry_cycles", 1) / BANK_ENTRIES,
        "all entries": total("entry_cycles") / (2 * BANK_ENTRIES),
        "contexts": total("residency") / contexts(lanes),
    })
    allowed = TARGET * interpolated / lanes
    return len(counted), interpolated, cycles, allowed


def print_resources(cycles, triangles, interpolated, lanes, allowed):
    binding = max(cycles, key=cycles.get)
    for resource, value in cycles.items():
        share = value / allowed
        figure = value * lanes / interpolated
        mark = " binds" if resource == binding else ""
        print(f"    {resource:18s} {value / triangles:6.2f} a triangle  {100 * share:5.1f}%  "
              f"figure at least {figure:5.2f}{mark}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", default="1,2,3")
    args = parser.parse_args()

    print("clip_schedule: drawing the phases")
    phases = locked_phases()
    phases.update(unit_phases())
    shares = {}
    for name, records in phases.items():
        print(f"\n{name}: {len(records)} triangles")
        for lanes, streams in [(int(x), 1) for x in args.lanes.split(",")] + [(3, 2)]:
            triangles, interpolated, total, cycles, allowed = bound(records, lanes, streams)
            per = allowed / triangles
            structure = "one pass stream" if streams == 1 else "two pass streams, fan readout off the buffer's read port"
            print(f"  LANES {lanes}, {structure}: {interpolated} interpolated vertices after the first triangle, "
                  f"{per:.2f} cycles a triangle allowed")
            print_resources(cycles, triangles, interpolated, lanes, allowed)

        # Bound the two-bank buffer
        triangles, interpolated, cycles, allowed = bank_bound(records, BANK_LANES)
        print(f"  LANES {BANK_LANES}, two banks of {BANK_ENTRIES} entries: {interpolated} "
              f"interpolated vertices after the first triangle, "
              f"{allowed / triangles:.2f} cycles a triangle allowed")
        print_resources(cycles, triangles, interpolated, BANK_LANES, allowed)
        shares[name] = dict(triangle=allowed / triangles,
                            **{key: 100 * value / allowed for key, value in cycles.items()})
        shares[name]["binds"] = max(cycles, key=cycles.get)
        lanes_share = shares[name]["lanes"]
        over = [key for key in cycles if key != "lanes" and shares[name][key] > lanes_share]
        print("    above the lanes' share: " + (", ".join(over) if over else "nothing"))

    # Tabulate the two-bank shares
    print(f"\ntwo banks at LANES {BANK_LANES}, share of the cycles allowed (%)")
    names = list(shares)
    print(f"  {'resource':20s}" + "".join(f"{name:>16s}" for name in names))
    per_triangle = "".join(f"{shares[n]['triangle']:16.2f}" for n in names)
    print(f"  {'cycles a triangle':20s}" + per_triangle)
    for key in shares[names[0]]:
        if key not in ("triangle", "binds"):
            print(f"  {key:20s}" + "".join(f"{shares[n][key]:16.1f}" for n in names))
    print(f"  {'binds':20s}" + "".join(f"{shares[n]['binds']:>16s}" for n in names))

    # Hold every port to the lanes' own share
    failed = [n for n in names if any(shares[n][port] > shares[n]["lanes"] for port in PORTS)]
    if failed:
        print("clip_schedule: a port is above the lanes' share in " + ", ".join(failed))
        sys.exit(1)
    else:
        print("clip_schedule: no port above the lanes' share in any phase")


if __name__ == "__main__":
    main()
