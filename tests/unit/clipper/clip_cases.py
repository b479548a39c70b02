#!/usr/bin/env python3
"""Write clip queue entries and expected fans, or check a fan dump: clip_cases.py write|check FOLDER SEED COUNT MIX CONFIG"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import pac_fp  # noqa: E402
import pac_model  # noqa: E402

CONFIGS = {
    "default": pac_model.Config(0x3F, False, 0x40800000, 0x40800000),
    "user": pac_model.Config(0x3FF, True, 0x40000000, 0x3FC00000),
}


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


def make_cases(seed, count, mix, config):
    rng = random.Random(seed)
    cases = []
    while len(cases) < count:
        if mix == "workload":
            words = workload_triangle(rng, config)
        else:
            words = random_triangle(rng, config)
        bits = [pac_model.pack_vertex(*w[:4], w[4:8], handle=rng.getrandbits(25), slot=0) for w in words]
        entries = [pac_model.intake(b, config) for b in bits]
        stale = mix != "workload" and rng.random() < 0.1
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
    if mix == "workload" and len(cycles) > 1:
        lanes = int(os.environ.get("LANES", "2"))
        span = cycles[-1] - cycles[0]
        print(f"clip_lane_cycles_per_vertex {span * lanes / sum(interpolated[1:]):.3f} "
              f"(LANES {lanes}, {span} cycles, {sum(interpolated[1:])} interpolated vertices after the first triangle)")
    print("CLIPPER UNIT TEST PASS" if errors == 0 and fans else "CLIPPER UNIT TEST FAIL")


if __name__ == "__main__":
    main()
