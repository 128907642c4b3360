"""Gordonia-BVH reference model"""

import random

MASK32 = (1 << 32) - 1

KIND_ADDRESS = 0
KIND_NODE = 1
KIND_REFERENCE = 2
KIND_END = 3

REFS_PER_WORD = 5
WORDS_PER_GROUP = 3
MAX_ENTRIES = 256

RESET_CONFIG = {"leaf_size": 4, "traversal_cost": 1, "intersection_cost": 1}


class Entry:
    """One entry of an axis list"""

    def __init__(self, prim, local, box):
        self.prim = prim
        self.local = local
        self.box = tuple(box)

    def pack(self):
        word = 0
        for index, bound in enumerate(self.box):
            word |= (bound & 0xFFFF) << (16 * index)
        word |= (self.local & 0xFF) << 96
        word |= (self.prim & 0xFFFFFF) << 104
        return word

    @classmethod
    def unpack(cls, word):
        box = [(word >> (16 * index)) & 0xFFFF for index in range(6)]
        return cls((word >> 104) & 0xFFFFFF, (word >> 96) & 0xFF, box)


# boxes and areas

def union(boxes):
    boxes = list(boxes)
    low = [min(box[axis] for box in boxes) for axis in range(3)]
    high = [max(box[axis + 3] for box in boxes) for axis in range(3)]
    return tuple(low + high)


def half_area(box):
    ex, ey, ez = (max(box[axis + 3] - box[axis], 0) for axis in range(3))
    return ex * ey + ey * ez + ez * ex


def pack_box(box):
    word = 0
    for index, bound in enumerate(box):
        word |= bound << (16 * index)
    return word


# words

def address_word(address):
    return (KIND_ADDRESS << 126) | (address & MASK32)


def inner_word(box, child, axis):
    return (KIND_NODE << 126) | (axis << 123) | (child << 96) | pack_box(box)


def leaf_word(box, reference, count):
    return (KIND_NODE << 126) | (1 << 122) | (count << 113) | (reference << 105) | pack_box(box)


def reference_word(prims):
    word = (KIND_REFERENCE << 126) | (len(prims) << 120)
    for slot, prim in enumerate(prims):
        word |= prim << (24 * slot)
    return word


def end_word(node_base, reference_base, nodes, references, entries, flags):
    # Bits 95:94 carry the engine index, which the model leaves zero. Which engine takes a task
    # depends on credits, the round robin and node_ready, so the testbench checks it apart.
    word = (KIND_END << 126) | (flags << 92) | (entries << 83) | (references << 74) | (nodes << 64)
    return word | ((reference_base & MASK32) << 32) | (node_base & MASK32)


def word_kind(word):
    return word >> 126


# sweep

def sweep(lists):
    """Least-cost boundary of a node: (cost, axis, i)."""
    count = len(lists[0])
    best = None
    for axis, entries in enumerate(lists):
        prefix = []
        box = None
        for entry in entries:
            box = entry.box if box is None else union([box, entry.box])
            prefix.append(half_area(box))
        suffix = [0] * count
        box = None
        for index in range(count - 1, -1, -1):
            box = entries[index].box if box is None else union([box, entries[index].box])
            suffix[index] = half_area(box)
        for boundary in range(1, count):
            cost = prefix[boundary - 1] * boundary + suffix[boundary] * (count - boundary)
            key = (cost, abs(2 * boundary - count), axis, boundary)
            if best is None or key < best:
                best = key
    return best[0], best[2], best[3]


# tree construction

class Builder:
    """Builds one task into record groups."""

    def __init__(self, lists, leaf_size, traversal_cost, intersection_cost, node_base, reference_base):
        self.lists = lists
        self.leaf_limit = max(leaf_size, 1)
        self.traversal_cost = traversal_cost
        self.intersection_cost = intersection_cost
        self.node_base = node_base
        self.reference_base = reference_base
        self.groups = []
        self.next_node = 1
        self.next_reference = 0
        self.leaves = 0
        self.swept = []
        self.tagged = []
        self.partitioned = []
        self.leaf_reads = []
        self.max_stack = 0

    def emit_leaf(self, entries, offset):
        prims = [entry.prim for entry in entries]
        words = [reference_word(prims[start:start + REFS_PER_WORD]) for start in range(0, len(prims), REFS_PER_WORD)]
        for start in range(0, len(words), WORDS_PER_GROUP):
            address = self.reference_base + self.next_reference + start
            self.groups.append([address_word(address)] + words[start:start + WORDS_PER_GROUP])
        box = union(entry.box for entry in entries)
        node = leaf_word(box, self.next_reference, len(entries))
        self.groups.append([address_word(self.node_base + offset), node])
        self.next_reference += len(words)
        self.leaves += 1

    def build(self):
        stack = []
        current = (self.lists, 0)
        while current is not None:
            lists, offset = current
            count = len(lists[0])
            current = None
            if count <= self.leaf_limit:
                self.leaf_reads.append(count)
                self.emit_leaf(lists[0], offset)
            else:
                self.swept.append(count)
                box = union(entry.box for entry in lists[0])
                area = half_area(box)
                cost, axis, boundary = sweep(lists)
                leaf_cost = self.intersection_cost * area * count
                split_cost = self.traversal_cost * area + self.intersection_cost * cost
                if leaf_cost < split_cost:
                    self.leaf_reads.append(count)
                    self.emit_leaf(lists[0], offset)
                else:
                    child = self.next_node
                    self.next_node += 2
                    self.groups.append([address_word(self.node_base + offset), inner_word(box, child, axis)])
                    left_ids = {entry.local for entry in lists[axis][:boundary]}
                    left = [[entry for entry in entries if entry.local in left_ids] for entries in lists]
                    right = [[entry for entry in entries if entry.local not in left_ids] for entries in lists]
                    left_count = boundary
                    right_count = count - boundary
                    if left_count <= self.leaf_limit and right_count <= self.leaf_limit:
                        self.leaf_reads.append(count)
                        self.emit_leaf(lists[axis][:boundary], child)
                        self.emit_leaf(lists[axis][boundary:], child + 1)
                    else:
                        self.tagged.append(min(left_count, right_count))
                        self.partitioned.append(count)
                        if left_count <= right_count:
                            current = (left, child)
                            stack.append((right, child + 1))
                        else:
                            current = (right, child + 1)
                            stack.append((left, child))
                        self.max_stack = max(self.max_stack, len(stack))
            if current is None and stack:
                current = stack.pop()
        return self.groups


def check_task(lists, beats):
    """Error flags of a task: bit 0 too_long, bit 1 bad_id."""
    count = min(beats, MAX_ENTRIES)
    flags = 1 if beats > MAX_ENTRIES else 0
    for entries in lists:
        ids = [entry.local for entry in entries[:count]]
        if len(set(ids)) != len(ids) or any(local >= count for local in ids):
            flags |= 2
    return flags


def build_task(lists, config, node_base, reference_base, beats=None):
    """Groups of one task, its flags, and the block sizes it takes from the allocator."""
    beats = len(lists[0]) if beats is None else beats
    lists = [entries[:MAX_ENTRIES] for entries in lists]
    count = len(lists[0])
    flags = check_task(lists, beats)
    if flags:
        return [[end_word(node_base, reference_base, 0, 0, count, flags)]], flags, (0, 0), None
    builder = Builder(lists, config["leaf_size"], config["traversal_cost"], config["intersection_cost"],
                      node_base, reference_base)
    groups = builder.build()
    groups.append([end_word(node_base, reference_base, builder.next_node, builder.next_reference, count, 0)])
    return groups, 0, (2 * count - 1, count), builder


# task stream

def run_stream(beats):
    """Expected groups of every task of a beat stream that starts from reset.

    beats is a list of (config, last, data) with data the 384-bit task_data value.
    Returns a list of tasks, each a dict with its groups and figures.
    """
    config = dict(RESET_CONFIG)
    pending = None
    pointers = [0, 0]
    tasks = []
    current = None
    for is_config, last, data in beats:
        if is_config:
            config = {"leaf_size": data & 0xFF, "traversal_cost": (data >> 8) & 0xFF,
                      "intersection_cost": (data >> 16) & 0xFF}
            pending = ((data >> 32) & MASK32, (data >> 64) & MASK32)
            continue
        if current is None:
            current = {"config": dict(config), "bases": pending, "lists": [[], [], []], "beats": 0}
            pending = None
        current["beats"] += 1
        for axis in range(3):
            current["lists"][axis].append(Entry.unpack((data >> (128 * axis)) & ((1 << 128) - 1)))
        if last:
            tasks.append(current)
            current = None
    results = []
    for task in tasks:
        if task["bases"] is not None:
            pointers = list(task["bases"])
        groups, flags, sizes, builder = build_task(task["lists"], task["config"], pointers[0], pointers[1], task["beats"])
        results.append({"groups": groups, "flags": flags, "node_base": pointers[0], "reference_base": pointers[1],
                        "entries": min(task["beats"], MAX_ENTRIES), "builder": builder})
        pointers = [(pointers[0] + sizes[0]) & MASK32, (pointers[1] + sizes[1]) & MASK32]
    return results


# stimulus helpers

def random_primitives(rng, count, size=2048, zero_area=False, extreme=False):
    """Random boxes with primitive IDs and local IDs 0..count-1."""
    primitives = []
    for local in range(count):
        low = [rng.randrange(0, 65536) for _ in range(3)]
        if zero_area:
            box = low + low
        elif extreme:
            box = [0, 0, 0, 65535, 65535, 65535] if rng.random() < 0.5 else [rng.choice([0, 65535]) for _ in range(3)] * 2
        else:
            high = [min(bound + rng.randrange(0, size), 65535) for bound in low]
            box = low + high
        primitives.append(Entry(rng.randrange(0, 1 << 24), local, box))
    return primitives


def sorted_lists(primitives):
    """The three axis lists, sorted by centroid and then by local ID."""
    return [sorted(primitives, key=lambda entry, axis=axis: (entry.box[axis] + entry.box[axis + 3], entry.local))
            for axis in range(3)]


def entry_beats(lists):
    beats = []
    for index in range(len(lists[0])):
        data = 0
        for axis in range(3):
            data |= lists[axis][index].pack() << (128 * axis)
        beats.append((False, index == len(lists[0]) - 1, data))
    return beats


def config_beat(leaf_size=4, traversal_cost=1, intersection_cost=1, node_base=0, reference_base=0):
    data = leaf_size | (traversal_cost << 8) | (intersection_cost << 16) | (node_base << 32) | (reference_base << 64)
    return (True, False, data)


# cycle estimate

def estimate_cycles(builder, turnaround=3, drain=13, load_latency=4):
    """Engine cycles of one task under the pass budgets of the specification.

    turnaround is the gap after each pass, drain the cost-pipeline drain and leaf decision.
    """
    count = len(builder.lists[0])
    cycles = count + 1 + load_latency
    for index, size in enumerate(builder.swept):
        suffix = 0 if index == 0 else size + turnaround
        cycles += suffix + size - 1 + drain
    cycles += sum(size + turnaround for size in builder.tagged)
    cycles += sum(size + turnaround for size in builder.partitioned)
    cycles += sum(size + turnaround for size in builder.leaf_reads)
    return cycles


def throughput_study(tasks=20, seed=1, leaf_size=4, **budget):
    rng = random.Random(seed)
    totals = []
    for _ in range(tasks):
        lists = sorted_lists(random_primitives(rng, MAX_ENTRIES))
        groups, flags, sizes, builder = build_task(lists, {"leaf_size": leaf_size, "traversal_cost": 1,
                                                           "intersection_cost": 1}, 0, 0)
        totals.append((estimate_cycles(builder, **budget), len(builder.swept), sum(builder.swept),
                       sum(len(group) for group in groups)))
    return totals


if __name__ == "__main__":
    for leaf in (4, 1):
        figures = throughput_study(leaf_size=leaf)
        cycles = sum(row[0] for row in figures) / len(figures)
        print(f"leaf size {leaf}: {cycles:.0f} cycles a task, "
              f"{4 * 256 / cycles * 1000:.0f} M primitives/s on four engines, "
              f"{sum(row[1] for row in figures) / len(figures):.1f} swept nodes, "
              f"swept sizes {sum(row[2] for row in figures) / len(figures):.0f}, "
              f"{sum(row[3] for row in figures) / len(figures):.0f} words")
