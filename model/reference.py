# Bislig-SCE reference model

import numpy as np

COORDINATES = 0
VOXEL_MAP = 1
FEATURES = 2
WEIGHTS = 3

TARGET_BEATS = {COORDINATES: 256, VOXEL_MAP: 512, FEATURES: 1024, WEIGHTS: 432}

MAX_VOXELS = 1024
CHANNELS = 16
OFFSETS = 27
AXIS_LIMIT = 1024


def offset_delta(k):
    return (k % 3 - 1, (k // 3) % 3 - 1, k // 9 - 1)


def pack_coordinate(coordinate):
    x, y, z = coordinate
    return x | y << 10 | z << 20


def bucket_of(coordinate):
    x, y, z = coordinate
    return (z & 7) << 7 | (y & 7) << 4 | (x & 15)


def tag_of(coordinate):
    x, y, z = coordinate
    return (z >> 3) << 13 | (y >> 3) << 6 | (x >> 4)


def header(target, first, count):
    return target | first << 16 | count << 48


def pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * position)
    return word


class Tile:
    """One tile: coordinates, features[voxel][channel] and weights[offset][output][input]."""

    def __init__(self, coordinates, features, weights):
        self.coordinates = [tuple(c) for c in coordinates]
        self.features = np.asarray(features, dtype=np.int64).reshape(len(self.coordinates), CHANNELS)
        self.weights = np.asarray(weights, dtype=np.int64).reshape(OFFSETS, CHANNELS, CHANNELS)
        count = len(self.coordinates)
        assert 1 <= count <= MAX_VOXELS
        assert len(set(self.coordinates)) == count, "coordinates must be distinct"
        for coordinate in self.coordinates:
            assert all(0 <= axis < AXIS_LIMIT for axis in coordinate)
        assert self.features.min() >= -128 and self.features.max() <= 127
        assert self.weights.min() >= -128 and self.weights.max() <= 127
        self.buckets = self.build_map()

    @property
    def voxel_count(self):
        return len(self.coordinates)

    # Build the voxel map as the host does
    def build_map(self):
        buckets = [[0, 0] for _ in range(MAX_VOXELS)]
        for index, coordinate in enumerate(self.coordinates):
            ways = buckets[bucket_of(coordinate)]
            way_word = 1 << 31 | tag_of(coordinate) << 10 | index
            if ways[0] == 0:
                ways[0] = way_word
            elif ways[1] == 0:
                ways[1] = way_word
            else:
                raise ValueError(f"three voxels in bucket {bucket_of(coordinate)}")
        return buckets

    # Look a key up through the map, way 0 first
    def lookup(self, coordinate):
        if not all(0 <= axis < AXIS_LIMIT for axis in coordinate):
            return None
        tag = tag_of(coordinate)
        for way_word in self.buckets[bucket_of(coordinate)]:
            if way_word >> 31 and (way_word >> 10) & 0xFFFFF == tag:
                return way_word & 0x3FF
        return None

    # List pairs (offset, input, output) in issue order
    def pairs(self):
        result = []
        for k in range(OFFSETS):
            dx, dy, dz = offset_delta(k)
            for output, (x, y, z) in enumerate(self.coordinates):
                found = self.lookup((x + dx, y + dy, z + dz))
                if found is not None:
                    assert self.coordinates[found] == (x + dx, y + dy, z + dz)
                    result.append((k, found, output))
        return result

    # Sum every pair into its output voxel
    def sums(self, pairs=None):
        if pairs is None:
            pairs = self.pairs()
        totals = np.zeros((self.voxel_count, CHANNELS), dtype=np.int64)
        by_offset = {}
        for k, source, output in pairs:
            by_offset.setdefault(k, ([], []))
            by_offset[k][0].append(source)
            by_offset[k][1].append(output)
        for k, (sources, outputs) in by_offset.items():
            products = self.features[sources] @ self.weights[k].T
            np.add.at(totals, outputs, products)
        assert np.abs(totals).max() < 1 << 23
        return totals

    # Memory images in 128-bit beats of each target
    def coordinate_beats(self):
        beats = []
        for n in range((self.voxel_count + 3) // 4):
            word = 0
            for field in range(4):
                index = 4 * n + field
                if index < self.voxel_count:
                    word |= pack_coordinate(self.coordinates[index]) << (32 * field)
            beats.append(word)
        return beats

    def map_beats(self):
        beats = []
        for n in range(TARGET_BEATS[VOXEL_MAP]):
            low = self.buckets[2 * n]
            high = self.buckets[2 * n + 1]
            word = low[0] | low[1] << 32 | high[0] << 64 | high[1] << 96
            beats.append(word)
        return beats

    def feature_beats(self):
        return [pack_bytes(row) for row in self.features]

    def weight_beats(self):
        beats = []
        for k in range(OFFSETS):
            for channel in range(CHANNELS):
                beats.append(pack_bytes(self.weights[k][channel]))
        return beats

    def result_beats(self):
        beats = []
        for row in self.sums():
            vector = 0
            for channel, value in enumerate(row):
                vector |= (int(value) & 0xFFFFFF) << (24 * channel)
            for part in range(3):
                beats.append(vector >> (128 * part) & (1 << 128) - 1)
        return beats


def loop_distances(pairs):
    """Distances in issue slots between pairs of one output voxel, and between pairs of one bank within an offset."""
    voxel = set()
    bank = set()
    last_of_voxel = {}
    last_of_bank = {}
    for position, (k, _, output) in enumerate(pairs):
        if output in last_of_voxel:
            voxel.add(position - last_of_voxel[output])
        last_of_voxel[output] = position
        key = (k, output & 3)
        if key in last_of_bank:
            bank.add(position - last_of_bank[key])
        last_of_bank[key] = position
    return voxel, bank
