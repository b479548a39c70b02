#!/usr/bin/env python3
"""Write clip queue entries and expected fans, or check a fan dump: clip_cases.py write|check FOLDER SEED COUNT MIX CONFIG"""

import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import pac_fp  # noqa: E402
import pac_model  # noqa: E402

CONFIGS = {
    "default": pac_model.Config(0x3F, False, 0x40800000, 0x40800000),
    "user": pac_model.Config(0x3FF, True, 0x40000000, 0x3FC00000),
    "wide": pac_model.Config(0x3FF, False, 0x40000000, 0x40000000),
}

# A triangle that every one of the ten planes cuts at a corner, so that its fan has 13 vertices
# under the configuration "wide" (x, y, z, w, d0 to d3 of each vertex)
LARGEST_POLYGON = [
    [-2.3131574953842353, 2.174735275945175, -1.4331587842059597, 1.0,
     0.8648966751029649, -1.4657025872629073, -1.8615888177188433, 2.687742119554148],
    [-1.6360232111101678, -3.264177370096859, 1.2597914183984877, 1.0,
     -0.6729755745182358, 2.131433777632993, 2.554766168724429, -1.6520219344175697],
    [8.325268236037559, 1.515146887752359, 0.5181064840345724, 1.0,
     6.148714741063963, 5.690910608192523, 9.69455287520452, 5.667388438661631],
]


def word(number):
    return pac_fp.float_bits(number)


def random_vertex(rng, kind, config):
    """A vertex that is inside every plane, or outside the named one."""
    w = rng.uniform(0.5, 8.0)
    gx = pac_fp.bits_float(config.guard_x)
    gy = pac_fp.bits_float(config.guard_y)
    x = rng.uniform(-gx * w, gx * w) * 0.9
    y = rng.uniform(-gy * w, gy * w) * 0.9
    low = 0.0 if config.depth_zero_one else -w
    z = rng.uniform(low, w) * 0.9 + low * 0.05
    distances = [rng.uniform(0.1, 5.0) for _ in range(4)]
    if kind == "near":
        z = low - rng.uniform(0.01, 3.0) * w
    elif kind == "far":
        z = w + rng.uniform(0.01, 3.0) * w
    elif kind == "left":
        x = -gx * w - rng.uniform(0.01, 3.0) * w
    elif kind == "right":
        x = gx * w + rng.uniform(0.01, 3.0) * w
    elif kind == "bottom":
        y = -gy * w - rng.uniform(0.01, 3.0) * w
    elif kind == "top":
        y = gy * w + rng.uniform(0.01, 3.0) * w
    elif kind.startswith("user"):
        distances[int(kind[4])] = -rng.uniform(0.01, 5.0)
    return [word(v) for v in (x, y, z, w, *distances)]


def workload_triangle(rng, config):
    """Half crossing the near plane alone, half crossing near and one other plane."""
    others = ["left", "right", "bottom", "top"]
    if config.plane_enable >> 6:
        others += ["user0", "user1", "user2", "user3"]
    kinds = ["near", "inside", "inside"] if rng.random() < 0.5 else ["near", rng.choice(others), "inside"]
    if rng.random() < 0.3:
        kinds[1:] = ["near", kinds[1]] if kinds[1] != "inside" else ["near", "inside"]
    rng.shuffle(kinds)
    return [random_vertex(rng, kind, config) for kind in kinds]


def long_clip_triangle(rng, config):
    """Near and one user plane, so that every near cut keeps d0 to d3 and takes a full lane job."""
    kinds = ["near", rng.choice(["user0", "user1", "user2", "user3"]), "inside"]
    if rng.random() < 0.3:
        kinds[2] = "near"
    rng.shuffle(kinds)
    return [random_vertex(rng, kind, config) for kind in kinds]


def odd_value(rng):
    return rng.choice([0, 0x80000000, 0x00000001, 0x807FFFFF, word(rng.uniform(-1e-30, 1e-30)),
                       word(rng.uniform(-1e30, 1e30)), word(rng.uniform(-4, 4)), 0x7F7FFFFF, 0xFF7FFFFF])


def tie_triangle(rng, config):
    """Edges whose endpoints have near distances of equal magnitude and opposite sign."""
    vertices = []
    for inside in (True, False, rng.random() < 0.5):
        if config.depth_zero_one:
            z = 1.0 if inside else -1.0
        else:
            z = -1.0 if inside else -3.0
        vertices.append([word(v) for v in (rng.uniform(-1, 1), rng.uniform(-1, 1), z, 2.0, 1.0, 1.0, 1.0, 1.0)])
    rng.shuffle(vertices)
    return vertices


def random_triangle(rng, config):
    """Random positions around the view volume, with some exact and extreme values."""
    if rng.random() < 0.1:
        return tie_triangle(rng, config)
    planes = ["inside", "near", "far", "left", "right", "bottom", "top", "user0", "user1", "user2", "user3"]
    vertices = [random_vertex(rng, rng.choice(planes), config) for _ in range(3)]
    for vertex in vertices:
        for k in range(8):
            if rng.random() < 0.03:
                vertex[k] = odd_value(rng)
    if rng.random() < 0.1:
        vertices[1] = list(vertices[0])
    if rng.random() < 0.1:
        vertices[2] = [word(0.5 * (pac_fp.bits_float(a) + pac_fp.bits_float(b))) for a, b in zip(vertices[0], vertices[1])]
    return vertices


def pass_lengths(words, config):
    """Clip mask and the polygon's length after each pass."""
    bits = [pac_model.pack_vertex(*w[:4], w[4:8]) for w in words]
    entries = [pac_model.intake(b, config) for b in bits]
    kind, mask, _ = pac_model.classify(entries, config)
    if kind != "clip":
        return mask, None
    polygon = pac_model.source_polygon(bits)
    lengths = []
    for plane in range(pac_model.PLANES):
        if (mask >> plane) & 1:
            polygon, _ = pac_model.clip_pass(polygon, plane, config)
            lengths.append(len(polygon))
    return mask, lengths


def fan_length(words, config):
    mask, lengths = pass_lengths(words, config)
    return ("clip" if lengths is not None else "other"), mask, (lengths[-1] if lengths else 0), 0


def drawn(rng, config, kinds, mask, lengths):
    """A triangle of the given vertex kinds whose clip mask and polygon lengths match."""
    for _ in range(20000):
        order = list(kinds)
        rng.shuffle(order)
        words = [random_vertex(rng, kind, config) for kind in order]
        got_mask, got_lengths = pass_lengths(words, config)
        if got_mask == mask and got_lengths is not None and all(
                want is None or want == got for want, got in zip(lengths, got_lengths)):
            return words
    raise RuntimeError(f"no triangle with mask {mask:03x} and lengths {lengths}")


def stall_sequence(rng, config):
    """The oldest triangle holds four entries between its second and third passes while seven
    near-only triangles follow with fans of 4, 4, 4, 4, 4, 4 and 3, one entry stays free, and the
    oldest's last pass can need six. A rule that counts only the current length and the running
    pass fills the buffer here and stops, and one that reserves nothing runs out of entries."""
    oldest = drawn(rng, config, ["near", "left", "right"], 0x00D, [4, 4, None])
    four = [drawn(rng, config, ["near", "inside", "inside"], 0x001, [4]) for _ in range(6)]
    three = drawn(rng, config, ["near", "near", "inside"], 0x001, [3])
    return [oldest] + four + [three]


def make_cases(seed, count, mix, config):
    rng = random.Random(seed)
    cases = []
    directed = []
    if mix == "stall":
        while len(directed) < count:
            directed += stall_sequence(rng, config)
    elif mix == "largest":
        largest = [[word(v) for v in vertex] for vertex in LARGEST_POLYGON]
        assert fan_length(largest, config)[2] == 13
        for index in range(count):
            directed.append(largest if index % 4 == 0 else random_triangle(rng, config))
    while len(cases) < count:
        if directed:
            words = directed.pop(0)
        elif mix == "workload":
            words = workload_triangle(rng, config)
        elif mix == "longclip":
            words = long_clip_triangle(rng, config)
        else:
            words = random_triangle(rng, config)
        bits = [pac_model.pack_vertex(*w[:4], w[4:8], handle=rng.getrandbits(25), slot=0) for w in words]
        entries = [pac_model.intake(b, config) for b in bits]
        stale = mix in ("random", "largest") and rng.random() < 0.1
        if stale:
            entries = [pac_model.Entry(e.bits, e.outcode, e.nonfinite_position, e.nonfinite_user, True, True) for e in entries]
            if rng.random() < 0.3:
                kind, mask, stale = "clip", 0, True
            else:
                kind, mask, stale = pac_model.classify(entries, config)
        else:
            kind, mask, stale = pac_model.classify(entries, config)
        if kind != "clip":
            continue
        if mix == "workload" and not (mask & 1 and bin(mask).count("1") <= 2):
            continue
        if mix == "longclip" and not (mask & 1 and mask & 0x3C0 and bin(mask).count("1") == 2):
            continue
        cases.append((bits, mask, stale))
    return cases


def expected(cases, config):
    fans = []
    interpolated = []
    for bits, mask, stale in cases:
        polygon, cuts = pac_model.clip_polygon(bits, mask, config)
        fans.append(pac_model.fan_outputs(polygon, bits, stale))
        interpolated.append(cuts)
    return fans, interpolated


TARGET = 5.0


def read_sizes(folder):
    """Lane and context counts that the testbench printed."""
    with open(os.path.join(folder, "sim.log")) as handle:
        for line in handle:
            match = re.search(r"tb_clipper: LANES (\d+), (\d+) contexts", line)
            if match:
                return int(match.group(1)), int(match.group(2))
    raise SystemExit("clipper: sim.log gives no lane and context counts")


def main():
    action, folder, seed, count, mix, config_name = sys.argv[1:7]
    config = CONFIGS[config_name]
    cases = make_cases(int(seed), int(count), mix, config)
    fans, interpolated = expected(cases, config)

    if action == "write":
        with open(os.path.join(folder, "entries.hex"), "w") as handle:
            for bits, mask, stale in cases:
                for b in bits:
                    handle.write(f"{pac_model.clip_queue_bits(pac_model.Entry(b), mask, stale):080x}\n")
        with open(os.path.join(folder, "config.txt"), "w") as handle:
            handle.write(f"{int(config.depth_zero_one)} {config.guard_x:08x} {config.guard_y:08x} {len(cases)}\n")
        sizes = [len(f) for f in fans]
        print(f"clipper: {len(cases)} triangles, {sum(interpolated)} interpolated vertices, "
              f"{sizes.count(0)} empty fans, largest fan {max(sizes)}")
        return

    # Check the dump against the model
    got = []
    current = []
    cycles = []
    with open(os.path.join(folder, "fans.txt")) as handle:
        for line in handle:
            cycle, data, last, empty = line.split()
            if empty == "1":
                if current or last != "1":
                    got.append(None)
                got.append([])
                current = []
                continue
            current.append(int(data, 16))
            cycles.append(int(cycle))
            if last == "1":
                got.append(current)
                current = []
    errors = 0
    if current:
        errors += 1
        print("clipper: MISMATCH, fan without its last vertex at the end")
    if len(got) != len(fans):
        errors += 1
        print(f"clipper: MISMATCH, {len(got)} fans received, {len(fans)} expected")
    for index, (a, b) in enumerate(zip(got, fans)):
        if a != b:
            errors += 1
            if errors <= 5:
                print(f"clipper: MISMATCH in triangle {index} (mask {cases[index][1]:03x}):")
                for k in range(max(len(a or []), len(b))):
                    ga = pac_model.unpack_output(a[k]) if a and k < len(a) else None
                    eb = pac_model.unpack_output(b[k]) if k < len(b) else None
                    print(f"  got      {ga}\n  expected {eb}")
    print(f"clipper: {len(fans)} fans compared, {errors} mismatches")

    # Clip rates of the workload mixes: from the first fan vertex as the testbench counts it, and
    # sustained, over the triangles after the first that the contexts hold, from the cycle in
    # which the first of them leaves the clip queue to the last fan vertex
    misses = 0
    if mix in ("workload", "longclip"):
        lanes, contexts = read_sizes(folder)
        with open(os.path.join(folder, "releases.txt")) as handle:
            releases = [int(line) for line in handle if line.strip()]
        if len(cycles) < 2 or len(releases) != len(fans) or len(fans) <= contexts:
            print(f"clipper: RATE MISS, {len(releases)} queue releases and {len(cycles)} fan vertices to count from")
            misses += 1
        else:
            span = cycles[-1] - cycles[0]
            rate = span * lanes / sum(interpolated[1:])
            sustained_span = cycles[-1] - releases[contexts]
            sustained = sustained_span * lanes / sum(interpolated[contexts:])
            print(f"clip_lane_cycles_per_vertex {rate:.3f} (LANES {lanes}, {span} cycles, "
                  f"{sum(interpolated[1:])} interpolated vertices after the first triangle)")
            print(f"clip_sustained_lane_cycles_per_vertex {sustained:.3f} (LANES {lanes}, {sustained_span} cycles, "
                  f"{sum(interpolated[contexts:])} interpolated vertices after the first {contexts} triangles)")
            for name, value in (("from the first fan vertex", rate), ("sustained", sustained)):
                if value > TARGET:
                    print(f"clipper: RATE MISS, {value:.3f} lane-cycles a vertex {name}, above {TARGET}")
                    misses += 1
    passed = errors == 0 and misses == 0 and fans
    print("CLIPPER UNIT TEST PASS" if passed else "CLIPPER UNIT TEST FAIL")


if __name__ == "__main__":
    main()
