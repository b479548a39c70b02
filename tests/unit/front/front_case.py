#!/usr/bin/env python3
"""Front-end test cases and their check against the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.environ.get("PAC_MODEL_DIR", os.path.join(HERE, "..", "..", "..", "model")))

import pac_fp  # noqa: E402
import pac_model as pm  # noqa: E402

TOKEN = 1 << 224
f32 = pac_fp.float_bits

# Testbench rates and settings for each scenario
SETTINGS = {
    "random": "+vertex_rate=70 +word_rate=70 +reorder_rate=80 +clip_rate=70",
    "commit": "+vertex_rate=80 +word_rate=80 +reorder_rate=85 +clip_rate=80 +commit_rate=15",
    "stall": "+vertex_rate=100 +word_rate=100 +reorder_rate=30 +clip_rate=20",
    "reuse": "+vertex_rate=100 +word_rate=100",
    "latency": "+isolated=1",
    "strip_rate": "",
    "list_rate": "",
}


# Vertices

SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7FC00000, 0xFFC00000,
            0x7F800000, 0xFF800000, f32(3e38), f32(-3e38), f32(1e-38), f32(-1e-38)]


def vertex_words(rng, kind):
    w = rng.uniform(0.25, 16.0)
    x = rng.uniform(-0.95, 0.95) * w
    y = rng.uniform(-0.95, 0.95) * w
    z = rng.uniform(0.02, 0.95) * w
    distances = [rng.uniform(0.01, 4.0) for _ in range(4)]
    if kind == "near":
        z = -w * rng.uniform(1.05, 3.0)
    elif kind == "far":
        z = w * rng.uniform(1.05, 3.0)
    elif kind == "guard":
        x = w * rng.uniform(4.2, 9.0) * rng.choice((-1, 1))
    elif kind == "wide":
        x, y, z = (rng.uniform(-10, 10) * w for _ in range(3))
    elif kind == "user":
        distances[rng.randrange(4)] = -rng.uniform(0.01, 4.0)
    elif kind == "behind":
        w = -w
    words = [f32(value) for value in (x, y, z, w)] + [f32(value) for value in distances]
    if kind == "special":
        for _ in range(rng.randint(1, 2)):
            words[rng.randrange(8)] = rng.choice(SPECIALS)
    elif kind == "exact":
        # Distances of exactly zero sit inside every plane
        words[2] = f32(-w) if rng.random() < 0.5 else 0
        words[4 + rng.randrange(4)] = rng.choice((0, 0x80000000))
    return words


KINDS_RANDOM = ["inside"] * 6 + ["near", "far", "guard", "wide", "user", "behind", "special", "exact"]


def random_config(rng):
    enable = rng.choice((0x3F, 0x3FF, 0x3C3, 0x0FF, 0x000, rng.randrange(1024)))
    guard = rng.choice((0x40800000, 0x3F800000, f32(2.5), f32(1e30), 0x00400000))
    return pm.Config(enable, rng.random() < 0.3, guard, rng.choice((guard, 0x40800000)))


# Programs

class Program:
    def __init__(self, rng, reuse_lifo):
        self.rng = rng
        self.reuse_lifo = reuse_lifo
        self.vertices = []
        self.words = []
        self.configs = []
        self.primitives = []
        self.free = list(range(pm.SLOTS))
        rng.shuffle(self.free)
        self.slot_of = {}
        self.vertex_bits = {}

    def send(self, vertex_id):
        if self.reuse_lifo:
            slot = self.free.pop()
        else:
            slot = self.free.pop(0)
        self.slot_of[vertex_id] = slot
        words = self.vertex_bits[vertex_id]
        handle = self.rng.randrange(1 << 25)
        self.vertices.append((pm.pack_vertex(*words[0:4], words[4:8], handle, slot), len(self.words)))

    def emit(self, references, lookahead):
        """references: list of (vertex id, restart, topology, reserved) in stream order."""
        last_use = {}
        for index, (vertex_id, _, _, _) in enumerate(references):
            last_use[vertex_id] = index
        for index, (vertex_id, restart, topology, reserved) in enumerate(references):
            for ahead in references[index:index + 1 + lookahead(index)]:
                if ahead[0] not in self.slot_of:
                    self.send(ahead[0])
            slot = self.slot_of[vertex_id]
            release = last_use[vertex_id] == index
            word = pm.pack_slot_word(slot, release, restart, topology, reserved)
            self.words.append((word, len(self.vertices)))
            if release:
                del self.slot_of[vertex_id]
                self.free.append(slot)


def build_references(rng, primitives, kinds, run_length, reuse, malformed, skip_first_restart):
    """Random primitives; returns references, vertex words and the primitive list."""
    references = []
    vertex_bits = {}
    recent = []
    next_id = 0
    kind = rng.choice(kinds)
    run = 0
    for number, (topology, count) in enumerate(primitives):
        for position in range(count):
            if recent and rng.random() < reuse:
                vertex_id = rng.choice(recent)
            else:
                if run <= 0:
                    kind = rng.choice(kinds)
                    run = rng.randint(1, run_length)
                run -= 1
                vertex_id = next_id
                next_id += 1
                vertex_bits[vertex_id] = vertex_words(rng, kind)
                recent = (recent + [vertex_id])[-10:]
            restart = position == 0 and not (number == 0 and skip_first_restart)
            word_topology = topology if restart else rng.randrange(4)
            if restart and topology == pm.TOPOLOGY_LIST and rng.random() < malformed:
                word_topology = pm.TOPOLOGY_RESERVED
            reserved = rng.randrange(1, 1 << 21) if rng.random() < malformed else 0
            references.append((vertex_id, restart, word_topology, reserved))
    return references, vertex_bits


def generate(scenario, seed, directory):
    rng = random.Random(seed)
    lookahead = lambda index: rng.choice((0, 0, 1, 3))  # noqa: E731
    if scenario in ("random", "commit", "stall", "reuse"):
        primitives = []
        for _ in range({"random": 260, "commit": 260, "stall": 120, "reuse": 120}[scenario]):
            topology = rng.choice((pm.TOPOLOGY_LIST, pm.TOPOLOGY_STRIP, pm.TOPOLOGY_FAN))
            if topology == pm.TOPOLOGY_LIST:
                count = 3 * rng.randint(1, 4) + rng.choice((0, 0, 0, 1, 2))
            else:
                count = rng.randint(1, 18)
            primitives.append((topology, count))
        references, bits = build_references(rng, primitives, KINDS_RANDOM, 4, 0.25, 0.03, True)
        program = Program(rng, reuse_lifo=scenario in ("reuse", "random"))
        if scenario == "commit":
            # Send each vertex just before its word, so that commits fall between them
            lookahead = lambda index: 0  # noqa: E731
    elif scenario == "latency":
        primitives = [(pm.TOPOLOGY_LIST, 3)] * 24
        references, bits = build_references(rng, primitives, ["inside"], 1, 0.0, 0.0, False)
        program = Program(rng, reuse_lifo=False)
        lookahead = lambda index: 0  # noqa: E731
    elif scenario == "strip_rate":
        primitives = [(pm.TOPOLOGY_STRIP, 152), (pm.TOPOLOGY_FAN, 152), (pm.TOPOLOGY_STRIP, 60)]
        references, bits = build_references(rng, primitives, ["inside"], 1, 0.0, 0.0, False)
        program = Program(rng, reuse_lifo=False)
        lookahead = lambda index: 8  # noqa: E731
    elif scenario == "list_rate":
        primitives = [(pm.TOPOLOGY_LIST, 3 * 100)]
        references, bits = build_references(rng, primitives, ["inside"], 1, 0.0, 0.0, False)
        program = Program(rng, reuse_lifo=False)
        lookahead = lambda index: 8  # noqa: E731
    else:
        raise SystemExit(f"unknown scenario {scenario}")

    # A fan center is referenced once and retained, like every strip vertex
    program.vertex_bits = bits
    program.emit(references, lookahead)
    if scenario == "commit":
        program.configs = [random_config(rng) for _ in range(100)]

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "vertices.txt"), "w") as handle:
        for vertex, needs in program.vertices:
            handle.write(f"{vertex:072x} {needs}\n")
    with open(os.path.join(directory, "words.txt"), "w") as handle:
        for word, needs in program.words:
            handle.write(f"{word:08x} {needs}\n")
    with open(os.path.join(directory, "configs.txt"), "w") as handle:
        for config in program.configs:
            handle.write(f"{config.control:03x} {config.guard_x:08x} {config.guard_y:08x}\n")
    print(f"{scenario}: {len(program.vertices)} vertices, {len(program.words)} slot words, "
          f"{len(program.configs)} configurations")


# Checking

class FrontUnit(pm.Unit):
    """The reference model, recording what the classifier writes to the two queues."""

    def __init__(self):
        super().__init__()
        self.cache_writes = []
        self.reorder = []
        self.reorder_triangle = []
        self.clip_entries = []
        self.primitive = 0
        self.list_restarts = 0

    def vertex(self, bits):
        self.cache_writes.append(((bits >> 281) & 0x7F, pm.intake(bits, self.config).cache_bits()))
        super().vertex(bits)

    def word(self, bits):
        if (bits >> 8) & 1:
            self.primitive += 1
            state = self.assembler
            if state.topology == pm.TOPOLOGY_LIST and state.retained:
                self.list_restarts += 1
        super().word(bits)

    def triangle(self, stream, api, odd, topology):
        sent = len(self.outputs)
        super().triangle(stream, api, odd, topology)
        record = self.triangles[-1]
        if record.kind == "accept":
            entries = self.outputs[sent:]
        elif record.kind == "clip":
            entries = [TOKEN]
            self.clip_entries += [pm.clip_queue_bits(entry, record.mask, record.stale) for entry in api]
        else:
            entries = []
        self.reorder += entries
        self.reorder_triangle += [(len(self.triangles) - 1, self.primitive)] * len(entries)


def read_program(directory):
    vertices = []
    words = []
    configs = []
    with open(os.path.join(directory, "vertices.txt")) as handle:
        for line in handle:
            vertices.append(int(line.split()[0], 16))
    with open(os.path.join(directory, "words.txt")) as handle:
        for line in handle:
            words.append(int(line.split()[0], 16))
    with open(os.path.join(directory, "configs.txt")) as handle:
        for line in handle:
            control, guard_x, guard_y = (int(field, 16) for field in line.split())
            configs.append(pm.Config.from_registers(control, guard_x, guard_y))
    return vertices, words, configs


def compare(name, expected, actual, show):
    if expected == actual:
        print(f"  {name}: {len(actual)} match")
        return 0
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            print(f"  {name}: first difference at {index}: expected {show(want)}, got {show(got)}")
            break
    else:
        print(f"  {name}: expected {len(expected)}, got {len(actual)}")
    return 1


def check(scenario, directory):
    vertices, words, configs = read_program(directory)
    handshakes = []
    cache_writes = []
    reorder = []
    reorder_cycles = []
    clip_entries = []
    events = {}
    extra = {}
    with open(os.path.join(directory, "log.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("W", "V", "C"):
                order = {"W": 0, "V": 1, "C": 2}[fields[0]]
                handshakes.append((int(fields[1]), order, fields[0], int(fields[2])))
            elif fields[0] == "M":
                cache_writes.append((int(fields[2], 16), int(fields[3], 16)))
            elif fields[0] == "R":
                reorder_cycles.append(int(fields[1]))
                reorder.append(int(fields[2], 16))
            elif fields[0] == "Q":
                clip_entries.append(int(fields[2], 16))
            elif fields[0] == "E":
                events[fields[1]] = events.get(fields[1], 0) + 1
            elif fields[0] == "X":
                extra[fields[1]] = int(fields[2])

    # Replay the handshakes in order
    unit = FrontUnit()
    word_cycles = []
    vertex_cycles = []
    for cycle, _, kind, index in sorted(handshakes):
        if kind == "W":
            unit.word(words[index])
            word_cycles.append(cycle)
        elif kind == "V":
            unit.vertex(vertices[index])
            vertex_cycles.append(cycle)
        else:
            unit.commit(configs[index])

    failures = 0
    if extra.get("errors", 1) != 0:
        print(f"  testbench reported {extra.get('errors')} errors")
        failures += 1
    if len(word_cycles) != len(words) or len(vertex_cycles) != len(vertices):
        print(f"  only {len(word_cycles)} of {len(words)} words and {len(vertex_cycles)} of "
              f"{len(vertices)} vertices were sent")
        failures += 1
    failures += compare("cache writes", unit.cache_writes, cache_writes,
                        lambda item: f"slot {item[0]} {item[1]:080x}")
    failures += compare("reorder entries", unit.reorder, reorder, lambda item: f"{item:064x}")
    failures += compare("clip entries", unit.clip_entries, clip_entries, lambda item: f"{item:080x}")

    # Event counters
    counters = {"slot_word": pm.COUNT_SLOT_WORDS, "vertex": pm.COUNT_VERTICES,
                "triangle": pm.COUNT_TRIANGLES, "accept": pm.COUNT_ACCEPTED,
                "reject": pm.COUNT_REJECTED, "nonfinite": pm.COUNT_NONFINITE,
                "clip": pm.COUNT_CLIPPED, "malformed": pm.COUNT_MALFORMED}
    for name, counter in counters.items():
        if events.get(name, 0) != unit.counters[counter]:
            print(f"  event {name}: expected {unit.counters[counter]}, got {events.get(name, 0)}")
            failures += 1
    print("  events: " + ", ".join(f"{name} {events.get(name, 0)}" for name in counters))

    # Coverage that the scenario must reach
    kinds = {}
    for record in unit.triangles:
        kinds[record.kind] = kinds.get(record.kind, 0) + 1
    flipped = sum(1 for entry in unit.reorder
                  if entry != TOKEN and pm.unpack_output(entry).code == pm.CODE_STRIP_START_FLIP)
    continued = sum(1 for entry in unit.reorder
                    if entry != TOKEN and pm.unpack_output(entry).code == pm.CODE_STRIP_CONTINUE)
    stale_clips = sum(1 for record in unit.triangles if record.stale)
    cover = dict(extra)
    cover.update({"accept": kinds.get("accept", 0), "reject": kinds.get("reject", 0),
                  "nonfinite": kinds.get("nonfinite", 0), "clip": kinds.get("clip", 0),
                  "flipped_start": flipped, "continuation": continued, "stale_clip": stale_clips,
                  "commits": sum(1 for item in handshakes if item[2] == "C"),
                  "malformed": unit.counters[pm.COUNT_MALFORMED],
                  "restart_in_list": unit.list_restarts})
    print("  coverage: " + ", ".join(f"{name} {value}" for name, value in sorted(cover.items())
                                     if name not in ("errors", "cycles")))
    required = {
        "random": ("accept", "reject", "nonfinite", "clip", "flipped_start", "cover_forward",
                   "cover_forward_release", "cover_release_meets_entry", "cover_held_in_flight",
                   "cover_held_cached", "malformed", "cover_reorder_stall", "restart_in_list"),
        "commit": ("commits", "stale_clip", "cover_stale_triangle", "cover_commit_retained",
                   "cover_retained_stale", "accept",
                   "clip"),
        "stall": ("cover_reorder_stall", "clip", "accept"),
        "reuse": ("cover_release_meets_entry", "cover_forward_release", "cover_held_cached"),
    }.get(scenario, ())
    for name in required:
        if cover.get(name, 0) == 0:
            print(f"  coverage {name} not reached")
            failures += 1

    # Latency from the last slot word of an isolated triangle to its first reorder write
    if scenario == "latency":
        worst = 0
        for triangle in range(len(words) // 3):
            last_word = word_cycles[3 * triangle + 2]
            last_vertex = vertex_cycles[3 * triangle + 2]
            first_write = min(cycle for cycle in reorder_cycles if cycle > last_word)
            if last_word - last_vertex != 1:
                print(f"  triangle {triangle}: last vertex {last_word - last_vertex} cycles ahead, not 1")
                failures += 1
            worst = max(worst, first_write - last_word)
        print(f"  last slot word to first reorder write: at most {worst} cycles (limit 5)")
        if worst > 5 or worst == 0:
            failures += 1

    # Continuation triangles over the cycles of their strips and fans
    if scenario in ("strip_rate", "list_rate"):
        completion = {}
        for position, (triangle, primitive) in enumerate(unit.reorder_triangle):
            completion.setdefault(primitive, {})[triangle] = reorder_cycles[position]
        following = sum(len(done) - 1 for done in completion.values())
        cycles = sum(done[max(done)] - done[min(done)] for done in completion.values())
        rate = following / cycles
        if scenario == "strip_rate":
            print(f"  strip and fan continuation triangles per cycle: {rate:.3f} (at least 1.0)")
            failures += rate < 1.0
        else:
            print(f"  list triangles per cycle: {rate:.3f} (at least 0.333)")
            failures += rate < 1 / 3 - 1e-9

    print(f"  {extra.get('cycles', 0)} cycles")
    return failures


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "generate":
        generate(sys.argv[2], int(sys.argv[3]), sys.argv[4])
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        failures = check(sys.argv[2], sys.argv[3])
        print(f"{sys.argv[2]}: {'PASS' if failures == 0 else 'FAIL'}")
        return 1 if failures else 0
    if len(sys.argv) == 3 and sys.argv[1] == "settings":
        print(SETTINGS[sys.argv[2]])
        return 0
    print("usage: front_case.py generate SCENARIO SEED DIR | check SCENARIO DIR | settings SCENARIO")
    return 2


if __name__ == "__main__":
    sys.exit(main())
