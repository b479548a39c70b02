# Primitive assembly and clip reference model

from dataclasses import dataclass, field, replace
from typing import NamedTuple

import pac_fp
from pac_fp import PLANES, PLANE_USER0

SLOTS = 128
HANDLE_MASK = (1 << 25) - 1
WORD_MASK = 0xFFFFFFFF
ONE = 0x3F800000

TOPOLOGY_LIST = 0
TOPOLOGY_STRIP = 1
TOPOLOGY_FAN = 2
TOPOLOGY_RESERVED = 3

CODE_STRIP_START = 0
CODE_STRIP_START_FLIP = 1
CODE_STRIP_CONTINUE = 2
CODE_FAN_START = 3
CODE_FAN_CONTINUE = 4

COUNT_SLOT_WORDS = 0
COUNT_VERTICES = 1
COUNT_TRIANGLES = 2
COUNT_ACCEPTED = 3
COUNT_REJECTED = 4
COUNT_NONFINITE = 5
COUNT_CLIPPED = 6
COUNT_OUTPUTS = 7
COUNT_MALFORMED = 8
COUNT_COMMITS = 9
COUNTERS = 10

ADDRESS_ID = 0x005
BLOCK_CODE = 0x50AC
PAC2_BLOCK_CODE = 0x50A2
BLOCK_CODES = {"pac": BLOCK_CODE, "pac2": PAC2_BLOCK_CODE}
MAJOR_REVISION = 0x01
METAL_REVISION = 0

CORNER_WEIGHTS = ((0, 0), (ONE, 0), (0, ONE))


class ProtocolError(Exception):
    pass


# Configuration

@dataclass(frozen=True)
class Config:
    plane_enable: int = 0x3F
    depth_zero_one: bool = False
    guard_x: int = 0x40800000
    guard_y: int = 0x40800000

    def __post_init__(self):
        object.__setattr__(self, "plane_enable", self.plane_enable & ((1 << PLANES) - 1))
        object.__setattr__(self, "depth_zero_one", bool(self.depth_zero_one))
        object.__setattr__(self, "guard_x", self.guard_x & WORD_MASK)
        object.__setattr__(self, "guard_y", self.guard_y & WORD_MASK)

    @property
    def control(self):
        return self.plane_enable | (int(self.depth_zero_one) << 10)

    @classmethod
    def from_registers(cls, control, guard_x, guard_y):
        return cls(control & 0x3FF, bool((control >> 10) & 1), guard_x, guard_y)


# Identification

def id_value(metal_revision=METAL_REVISION, top="pac"):
    """Read value of the ID register of pac or of its two-lane derivative pac2. A metal stepping
    changes the metal revision alone."""
    if top not in BLOCK_CODES:
        raise ValueError(f"no block code for top {top}")
    if not 0 <= metal_revision <= 0xF:
        raise ValueError(f"metal revision {metal_revision} does not fit in four bits")
    return (BLOCK_CODES[top] << 16) | (MAJOR_REVISION << 8) | metal_revision


# Field packing

def field_word(bits, index):
    return (bits >> (32 * index)) & WORD_MASK


def pack_vertex(x, y, z, w, distances=(0, 0, 0, 0), handle=0, slot=0):
    """Build a 288-bit vertex from binary32 words."""
    bits = 0
    for index, word in enumerate((x, y, z, w) + tuple(distances)):
        bits |= (word & WORD_MASK) << (32 * index)
    return bits | ((handle & HANDLE_MASK) << 256) | ((slot & 0x7F) << 281)


def pack_slot_word(slot, release=False, restart=False, topology=TOPOLOGY_LIST, reserved=0):
    return ((slot & 0x7F) | (int(release) << 7) | (int(restart) << 8)
            | ((topology & 3) << 9) | ((reserved & 0x1FFFFF) << 11))


def pack_output(position, b1, b2, handle, code, clipped, cut, edge, stale):
    bits = position & ((1 << 128) - 1)
    bits |= (b1 & WORD_MASK) << 128
    bits |= (b2 & WORD_MASK) << 160
    bits |= (handle & HANDLE_MASK) << 192
    bits |= (code & 7) << 217
    bits |= int(clipped) << 220
    bits |= int(cut) << 221
    bits |= int(edge) << 222
    bits |= int(stale) << 223
    return bits


class OutputVertex(NamedTuple):
    x: int
    y: int
    z: int
    w: int
    b1: int
    b2: int
    handle: int
    code: int
    clipped: int
    cut: int
    edge: int
    stale: int


def unpack_output(bits):
    return OutputVertex(
        field_word(bits, 0), field_word(bits, 1), field_word(bits, 2), field_word(bits, 3),
        field_word(bits, 4), field_word(bits, 5), (bits >> 192) & HANDLE_MASK,
        (bits >> 217) & 7, (bits >> 220) & 1, (bits >> 221) & 1, (bits >> 222) & 1,
        (bits >> 223) & 1)


# Intake

def vertex_distance(words, plane, config):
    components = [pac_fp.decode(word) for word in words[0:8]]
    return pac_fp.plane_distance(components, plane, config.depth_zero_one,
                                 pac_fp.decode(config.guard_x), pac_fp.decode(config.guard_y))


def compute_outcode(bits, config):
    words = [field_word(bits, index) for index in range(8)]
    outcode = 0
    for plane in range(PLANES):
        if (config.plane_enable >> plane) & 1:
            if not pac_fp.is_inside(vertex_distance(words, plane, config)):
                outcode |= 1 << plane
    return outcode


@dataclass(frozen=True)
class Entry:
    bits: int = 0
    outcode: int = 0
    nonfinite_position: bool = False
    nonfinite_user: int = 0
    stale: bool = False
    valid: bool = False

    @property
    def handle(self):
        return (self.bits >> 256) & HANDLE_MASK

    @property
    def slot(self):
        return (self.bits >> 281) & 0x7F

    def cache_bits(self):
        """The 320-bit vertex cache entry."""
        return ((self.bits & ((1 << 281) - 1)) | (self.outcode << 281)
                | (int(self.nonfinite_position) << 291) | (self.nonfinite_user << 292))


def intake(bits, config):
    position = any(pac_fp.is_nonfinite(field_word(bits, index)) for index in range(4))
    user = 0
    for k in range(4):
        if pac_fp.is_nonfinite(field_word(bits, 4 + k)):
            user |= 1 << k
    return Entry(bits, compute_outcode(bits, config), position, user, False, True)


def clip_queue_bits(entry, mask, stale):
    return (entry.bits & ((1 << 281) - 1)) | ((mask & 0x3FF) << 281) | (int(stale) << 291)


# Classification

def classify(entries, config):
    """Return (kind, clip mask, stale) for three cache entries."""
    user_enable = config.plane_enable >> PLANE_USER0
    for entry in entries:
        if entry.nonfinite_position or entry.nonfinite_user & user_enable:
            return "nonfinite", 0, False
    if any(entry.stale for entry in entries):
        return "clip", config.plane_enable, True
    outcode_and = entries[0].outcode & entries[1].outcode & entries[2].outcode
    outcode_or = entries[0].outcode | entries[1].outcode | entries[2].outcode
    if outcode_and:
        return "reject", 0, False
    if outcode_or == 0:
        return "accept", 0, False
    return "clip", outcode_or, False


# Clipper

@dataclass(frozen=True)
class PolygonVertex:
    words: tuple
    cut: bool = False
    edge: bool = True


def source_polygon(vertices3):
    polygon = []
    for corner, vertex in enumerate(vertices3):
        bits = vertex.bits if isinstance(vertex, Entry) else vertex
        words = tuple(field_word(bits, index) for index in range(8)) + CORNER_WEIGHTS[corner]
        polygon.append(PolygonVertex(words))
    return polygon


def cut_vertex(start, end, distance_start, distance_end):
    inside_start = pac_fp.is_inside(distance_start)

    # Choose P by magnitude alone, so a shared edge is cut identically from both sides
    if pac_fp.magnitude_less(distance_end, distance_start):
        near, far, distance_near, distance_far = end, start, distance_end, distance_start
    elif pac_fp.magnitude_less(distance_start, distance_end) or inside_start:
        near, far, distance_near, distance_far = start, end, distance_start, distance_end
    else:
        near, far, distance_near, distance_far = end, start, distance_end, distance_start

    t = pac_fp.cut_parameter(distance_near, distance_far)
    words = tuple(
        pac_fp.encode(pac_fp.interpolate(t, pac_fp.decode(a), pac_fp.decode(b)))
        for a, b in zip(near.words, far.words))
    return PolygonVertex(words, cut=True, edge=start.edge and not inside_start)


def clip_pass(polygon, plane, config):
    """One Sutherland-Hodgman pass; returns the new polygon and its cut vertex count."""
    count = len(polygon)
    distances = [vertex_distance(vertex.words, plane, config) for vertex in polygon]
    inside = [pac_fp.is_inside(distance) for distance in distances]
    limit = count + 1
    emitted = []
    cuts = 0
    for i in range(count):
        j = (i + 1) % count
        if inside[i] and len(emitted) < limit:
            emitted.append(polygon[i])

        # Drop a cut beyond the limit without computing it
        if inside[i] != inside[j] and len(emitted) < limit:
            emitted.append(cut_vertex(polygon[i], polygon[j], distances[i], distances[j]))
            cuts += 1
    return emitted, cuts


def clip_polygon(vertices3, mask, config):
    """Run every pass of the mask; returns the final polygon (empty if it vanished) and the cut count."""
    polygon = source_polygon(vertices3)
    cuts = 0
    for plane in range(PLANES):
        if (mask >> plane) & 1:
            polygon, created = clip_pass(polygon, plane, config)
            cuts += created
            if len(polygon) < 3:
                return [], cuts
    return polygon, cuts


def fan_outputs(polygon, vertices3, stale):
    handles = [((vertex.bits if isinstance(vertex, Entry) else vertex) >> 256) & HANDLE_MASK
               for vertex in vertices3]
    outputs = []
    for k, vertex in enumerate(polygon):
        position = 0
        for index in range(4):
            position |= vertex.words[index] << (32 * index)
        code = CODE_FAN_START if k == 0 else CODE_FAN_CONTINUE
        outputs.append(pack_output(position, vertex.words[8], vertex.words[9], handles[min(k, 2)],
                                   code, True, vertex.cut, vertex.edge, stale))
    return outputs


def clip_triangle(vertices3, mask, config, stale):
    """Fan of one clipped triangle; vertices3 are entries or vertex words in API winding order."""
    polygon, _ = clip_polygon(vertices3, mask, config)
    return fan_outputs(polygon, vertices3, stale)


# Whole unit

@dataclass
class TriangleRecord:
    kind: str
    slots: tuple
    outputs: int
    interpolated: int = 0
    mask: int = 0
    stale: bool = False


@dataclass
class Assembler:
    topology: int = TOPOLOGY_LIST
    count: int = 0
    retained: list = field(default_factory=list)
    previous_accepted: bool = False


class Unit:
    def __init__(self, config=None):
        self.config = Config()
        self.cache = [Entry() for _ in range(SLOTS)]
        self.assembler = Assembler()
        self.counters = [0] * COUNTERS
        self.outputs = []
        self.interpolated = 0
        self.triangles = []
        if config is not None:
            self.commit(config)

    def count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & WORD_MASK

    # Vertex link

    def vertex(self, bits):
        self.count(COUNT_VERTICES)
        entry = intake(bits, self.config)
        self.cache[entry.slot] = entry

    # Slot stream

    def word(self, bits):
        self.count(COUNT_SLOT_WORDS)
        slot = bits & 0x7F
        release = (bits >> 7) & 1
        restart = (bits >> 8) & 1
        topology = (bits >> 9) & 3
        reserved = (bits >> 11) & 0x1FFFFF

        # Count a malformed word once, then process it as the nearest legal word
        if reserved or (restart and topology == TOPOLOGY_RESERVED):
            self.count(COUNT_MALFORMED)
        if topology == TOPOLOGY_RESERVED:
            topology = TOPOLOGY_LIST

        entry = self.cache[slot]
        if not entry.valid:
            raise ProtocolError(f"slot word reads slot {slot}, which holds no vertex")
        if release:
            self.cache[slot] = replace(entry, valid=False, stale=False)

        state = self.assembler
        if restart:
            state.topology = topology
            state.count = 0
            state.retained = []
            state.previous_accepted = False
        self.assemble(entry)

    def assemble(self, entry):
        state = self.assembler
        index = state.count
        state.count += 1

        # List: every third vertex completes a triangle
        if state.topology == TOPOLOGY_LIST:
            state.retained.append(entry)
            if len(state.retained) == 3:
                triangle = tuple(state.retained)
                state.retained = []
                self.triangle(triangle, triangle, odd=False, topology=TOPOLOGY_LIST)
            return

        # Strip: the last two vertices and the new one, winding flipped on odd triangles
        if state.topology == TOPOLOGY_STRIP:
            if index >= 2:
                first, second = state.retained
                odd = (index - 2) & 1
                stream = (first, second, entry)
                api = (second, first, entry) if odd else stream
                self.triangle(stream, api, odd=bool(odd), topology=TOPOLOGY_STRIP)
            state.retained = (state.retained + [entry])[-2:]
            return

        # Fan: the center, the previous vertex and the new one
        if index >= 2:
            center, previous = state.retained
            stream = (center, previous, entry)
            self.triangle(stream, stream, odd=False, topology=TOPOLOGY_FAN)
            state.retained = [center, entry]
        else:
            state.retained = state.retained + [entry]

    def triangle(self, stream, api, odd, topology):
        state = self.assembler
        self.count(COUNT_TRIANGLES)
        kind, mask, stale = classify(api, self.config)
        slots = tuple(entry.slot for entry in api)
        continued = state.previous_accepted and topology != TOPOLOGY_LIST
        state.previous_accepted = kind == "accept"

        if kind == "nonfinite":
            self.count(COUNT_NONFINITE)
            self.triangles.append(TriangleRecord(kind, slots, 0))
            return
        if kind == "reject":
            self.count(COUNT_REJECTED)
            self.triangles.append(TriangleRecord(kind, slots, 0))
            return

        if kind == "clip":
            self.count(COUNT_CLIPPED)
            polygon, cuts = clip_polygon(api, mask, self.config)
            fan = fan_outputs(polygon, api, stale)
            self.interpolated += cuts
            self.triangles.append(TriangleRecord(kind, slots, len(fan), cuts, mask, stale))
            self.send(fan)
            return

        # Accepted: a continuation vertex, or a start code and three vertices
        self.count(COUNT_ACCEPTED)
        if continued:
            code = CODE_FAN_CONTINUE if topology == TOPOLOGY_FAN else CODE_STRIP_CONTINUE
            sent = [accepted_output(stream[2], CORNER_WEIGHTS[2], code)]
        else:
            if topology == TOPOLOGY_FAN:
                start, follow = CODE_FAN_START, CODE_FAN_CONTINUE
            else:
                start = CODE_STRIP_START_FLIP if odd else CODE_STRIP_START
                follow = CODE_STRIP_CONTINUE
            codes = (start, follow, follow)
            sent = [accepted_output(entry, CORNER_WEIGHTS[corner], codes[corner])
                    for corner, entry in enumerate(stream)]
        self.triangles.append(TriangleRecord(kind, slots, len(sent)))
        self.send(sent)

    def send(self, vertices):
        self.outputs.extend(vertices)
        self.count(COUNT_OUTPUTS, len(vertices))

    # Configuration commit

    def commit(self, config):
        self.config = config
        self.cache = [replace(entry, stale=True) if entry.valid else entry for entry in self.cache]
        self.assembler.retained = [replace(entry, stale=True) for entry in self.assembler.retained]
        self.count(COUNT_COMMITS)


def accepted_output(entry, weights, code):
    return pack_output(entry.bits, weights[0], weights[1], entry.handle, code,
                       clipped=False, cut=False, edge=True, stale=False)
