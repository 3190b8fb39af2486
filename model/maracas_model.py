VECTOR_MIN = -(1 << 17)
VECTOR_MAX = (1 << 17) - 1
MAX_COST = 0xFFFF
SAMPLE_MAX = 1023
MAX_CANDIDATES = 8
SIZES = {0: 8, 1: 16, 2: 32, 3: 32}
ROUND_STEPS = (16, 16, 4)
STRIP_ROWS = 8
STRIP_SAMPLES = 48
WORD_SAMPLES = 12

ERROR_TAG = 1 << 0
ERROR_PATCH0 = 1 << 1
ERROR_PATCH1 = 1 << 2
ERROR_TEMPLATE = 1 << 3
ERROR_SIZE = 1 << 4
ERROR_MIXED = 1 << 5
ERROR_COUNT = 1 << 6

MASK64 = (1 << 64) - 1


def mix64(value):
    value &= MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def hash_position(seed, x, y):
    return mix64(seed * 0x9E3779B97F4A7C15 + x * 0xD1B54A32D192ED03 + y * 0xABC98388FB8FAC03)


class Picture:
    """A reference picture of 10-bit samples over the whole plane.

    kind "smooth": value noise on a lattice of `spacing` samples between `low` and `high`,
    with bilinear interpolation and `noise` added; "random": every sample independent;
    "flat": every sample equal to `low`; "checker": `low` and `high` alternating."""

    def __init__(self, seed, kind="smooth", spacing=16, low=0, high=SAMPLE_MAX, noise=0):
        self.seed = seed
        self.kind = kind
        self.spacing = spacing
        self.low = low
        self.high = high
        self.noise = noise
        self.cache = {}

    def lattice(self, i, j):
        span = self.high - self.low + 1
        return self.low + hash_position(self.seed, i, j) % span

    def compute(self, x, y):
        if self.kind == "flat":
            return self.low
        if self.kind == "checker":
            return self.high if (x + y) & 1 else self.low
        if self.kind == "random":
            return self.low + hash_position(self.seed, x, y) % (self.high - self.low + 1)
        spacing = self.spacing
        i, fx = divmod(x, spacing)
        j, fy = divmod(y, spacing)
        top = (spacing - fx) * self.lattice(i, j) + fx * self.lattice(i + 1, j)
        bottom = (spacing - fx) * self.lattice(i, j + 1) + fx * self.lattice(i + 1, j + 1)
        value = ((spacing - fy) * top + fy * bottom) // (spacing * spacing)
        if self.noise:
            value += hash_position(self.seed ^ 0x5A5A, x, y) % (2 * self.noise + 1) - self.noise
        return min(max(value, 0), SAMPLE_MAX)

    def sample(self, x, y):
        key = (x, y)
        value = self.cache.get(key)
        if value is None:
            value = self.compute(x, y)
            self.cache[key] = value
        return value


def strip_reads(size):
    return 4 if size == 32 else 2


def evaluation_cycles(width, height):
    return strip_reads(width) + strip_reads(height)


def search_cycles(width, height, count, latency):
    return (count + 8) * evaluation_cycles(width, height) + 4 * latency + 4


def template_beats(width, height):
    return (10 * (width + height) + 127) // 128


def template_positions(width, height):
    return [(i, -1) for i in range(width)] + [(-1, j) for j in range(height)]


def in_range(value):
    return VECTOR_MIN <= value <= VECTOR_MAX


def predict(picture, vector, position):
    vx, vy = vector
    x, y = position
    ix = (x * 16 + vx) >> 4
    iy = (y * 16 + vy) >> 4
    fx = vx & 15
    fy = vy & 15
    a = picture.sample(ix, iy)
    b = picture.sample(ix + 1, iy)
    c = picture.sample(ix, iy + 1)
    d = picture.sample(ix + 1, iy + 1)
    h0 = (16 - fx) * a + fx * b
    h1 = (16 - fx) * c + fx * d
    return ((16 - fy) * h0 + fy * h1 + 128) >> 8


def predict_template(pictures, vector0, vector1, width, height):
    result = []
    for position in template_positions(width, height):
        p0 = predict(pictures[0], vector0, position)
        p1 = predict(pictures[1], vector1, position)
        result.append((p0 + p1 + 1) >> 1)
    return result


def sad(prediction, template):
    return sum(abs(p - t) for p, t in zip(prediction, template))


class Candidate:
    def __init__(self, mv0, mv1, width_code, height_code):
        self.mv0 = tuple(mv0)
        self.mv1 = tuple(mv1)
        self.width_code = width_code
        self.height_code = height_code


class Evaluation:
    """One evaluation as the sequencer issues it: candidate index, search offset, the
    vectors of both lists and the cost."""

    def __init__(self, candidate, offset, vector0, vector1, cost, phase):
        self.candidate = candidate
        self.offset = offset
        self.vector0 = vector0
        self.vector1 = vector1
        self.cost = cost
        self.phase = phase

    def window_offsets(self, base0, base1):
        """Window offsets 3 + ((v + e) >> 4) - (v >> 4) for list 0 and list 1 (v - e),
        as (list, axis) -> offset."""
        offsets = {}
        for axis in (0, 1):
            offsets[(0, axis)] = 3 + (self.vector0[axis] >> 4) - (base0[axis] >> 4)
            offsets[(1, axis)] = 3 + (self.vector1[axis] >> 4) - (base1[axis] >> 4)
        return offsets


def evaluate(pictures, template, vector0, vector1, width, height):
    if not all(in_range(v) for v in vector0 + vector1):
        return MAX_COST
    return sad(predict_template(pictures, vector0, vector1, width, height), template)


def search(pictures, template, candidates, width, height):
    """Cost, sort and cross search of one block. Returns the result fields and the list
    of evaluations in issue order."""
    evaluations = []
    costs = []
    for index, candidate in enumerate(candidates):
        cost = evaluate(pictures, template, candidate.mv0, candidate.mv1, width, height)
        costs.append(cost)
        evaluations.append(Evaluation(index, (0, 0), candidate.mv0, candidate.mv1, cost, "candidate"))

    order = sorted(range(len(candidates)), key=lambda i: (costs[i], i))
    best = candidates[order[0]]
    centre = (0, 0)
    centre_cost = costs[order[0]]
    for round_index, step in enumerate(ROUND_STEPS):
        neighbour_best = None
        for step_x, step_y in ((-step, 0), (step, 0), (0, -step), (0, step)):
            offset = (centre[0] + step_x, centre[1] + step_y)
            vector0 = (best.mv0[0] + offset[0], best.mv0[1] + offset[1])
            vector1 = (best.mv1[0] - offset[0], best.mv1[1] - offset[1])
            cost = evaluate(pictures, template, vector0, vector1, width, height)
            evaluations.append(Evaluation(order[0], offset, vector0, vector1, cost, "round%d" % (round_index + 1)))
            if neighbour_best is None or cost < neighbour_best[1]:
                neighbour_best = (offset, cost)
        if neighbour_best[1] < centre_cost:
            centre, centre_cost = neighbour_best

    result = {
        "count": len(candidates),
        "order": order,
        "costs": [costs[i] for i in order],
        "refined_cost": centre_cost,
        "mv0": (best.mv0[0] + centre[0], best.mv0[1] + centre[1]),
        "mv1": (best.mv1[0] - centre[0], best.mv1[1] - centre[1]),
        "offset": centre,
    }
    return result, evaluations


def pack_samples(samples, bits_per_word):
    """Pack 10-bit samples densely from bit 0 into words of `bits_per_word` bits."""
    value = 0
    for index, sample in enumerate(samples):
        value |= (sample & 0x3FF) << (10 * index)
    count = (10 * len(samples) + bits_per_word - 1) // bits_per_word
    mask = (1 << bits_per_word) - 1
    return [(value >> (bits_per_word * i)) & mask for i in range(count)]


def stored_row(picture, vector, strip, row):
    bx = vector[0] >> 4
    by = vector[1] >> 4
    if strip == 0:
        return [picture.sample(bx - 3 + s, by - 4 + row) for s in range(STRIP_SAMPLES)]
    return [picture.sample(bx - 4 + row, by - 3 + s) for s in range(STRIP_SAMPLES)]


def row_words(samples):
    words = []
    for w in range(STRIP_SAMPLES // WORD_SAMPLES):
        word = 0
        for k in range(WORD_SAMPLES):
            word |= samples[WORD_SAMPLES * w + k] << (10 * k)
        words.append(word)
    return words


def patch_packet(picture, vectors):
    """Patch beats of one list for the candidates' vectors of that list, by the patch
    layout: beat b = 32 c + 16 k + 4 (r >> 1) + w holds word w of the even row r in bits
    127:0 and of the odd row r + 1 in bits 255:128."""
    beats = []
    for vector in vectors:
        for strip in (0, 1):
            rows = [row_words(stored_row(picture, vector, strip, r)) for r in range(STRIP_ROWS)]
            for pair in range(STRIP_ROWS // 2):
                for w in range(4):
                    beats.append(rows[2 * pair][w] | (rows[2 * pair + 1][w] << 128))
    return beats


def patch_sample(beats, candidate, strip, row, sample):
    address = 32 * candidate + 16 * strip + 4 * (row >> 1) + sample // WORD_SAMPLES
    word = beats[address] >> (128 * (row & 1))
    return (word >> (10 * (sample % WORD_SAMPLES))) & 0x3FF


def predict_from_patch(beats, candidate, base, vector, width, height):
    """Prediction of one list through the patch layout, as the read path of the issue
    bundle computes it; used to check the layout against the direct formula."""
    offset_x = 3 + (vector[0] >> 4) - (base[0] >> 4)
    offset_y = 3 + (vector[1] >> 4) - (base[1] >> 4)
    phase_x = vector[0] & 15
    phase_y = vector[1] & 15
    result = []
    for strip, count in ((0, width), (1, height)):
        if strip == 0:
            row, start, along, across = offset_y, offset_x, phase_x, phase_y
        else:
            row, start, along, across = offset_x, offset_y, phase_y, phase_x
        assert 0 <= row and row + 1 < STRIP_ROWS and 0 <= start and start + count < STRIP_SAMPLES
        for i in range(count):
            s = start + i
            h = []
            for r in (row, row + 1):
                left = patch_sample(beats, candidate, strip, r, s)
                right = patch_sample(beats, candidate, strip, r, s + 1)
                h.append((16 - along) * left + along * right)
            result.append(((16 - across) * h[0] + across * h[1] + 128) >> 8)
    return result


class Block:
    """One block as the four sources send it, with the reference pictures and the
    reconstructed template. Overrides give malformed packets."""

    def __init__(self, tag, candidates, pictures, template):
        self.tag = tag
        self.candidates = candidates
        self.pictures = pictures
        self.template = template
        self.tags = {"pat0": tag, "pat1": tag, "tpl": tag}
        self.patch_lengths = [None, None]
        self.template_length = None
        self.filler_seed = tag

    def used(self):
        return self.candidates[:MAX_CANDIDATES]

    def size(self):
        first = self.candidates[0]
        return SIZES[first.width_code], SIZES[first.height_code]

    def size_codes(self):
        first = self.candidates[0]
        return min(first.width_code, 2), min(first.height_code, 2)

    def errors(self):
        width, height = self.size()
        count = len(self.used())
        causes = 0
        if any(self.tags[name] != self.tag for name in self.tags):
            causes |= ERROR_TAG
        for index, flag in ((0, ERROR_PATCH0), (1, ERROR_PATCH1)):
            if len(self.patch_beats(index)) != 32 * count:
                causes |= flag
        if len(self.template_beats()) != template_beats(width, height):
            causes |= ERROR_TEMPLATE
        first = self.candidates[0]
        if first.width_code == 3 or first.height_code == 3:
            causes |= ERROR_SIZE
        if any((c.width_code, c.height_code) != (first.width_code, first.height_code) for c in self.candidates):
            causes |= ERROR_MIXED
        if len(self.candidates) > MAX_CANDIDATES:
            causes |= ERROR_COUNT
        return causes

    def filler(self, salt, index, bits):
        value = 0
        for part in range(0, bits, 64):
            value |= mix64(self.filler_seed * 1000003 + salt * 7919 + index * 131 + part) << part
        return value & ((1 << bits) - 1)

    def patch_beats(self, index):
        if not hasattr(self, "patch_cache"):
            self.patch_cache = {}
        if index not in self.patch_cache:
            vectors = [c.mv0 if index == 0 else c.mv1 for c in self.used()]
            beats = patch_packet(self.pictures[index], vectors)
            length = self.patch_lengths[index]
            if length is not None:
                beats = beats[:length] + [self.filler(index, b, 256) for b in range(len(beats), length)]
            self.patch_cache[index] = beats
        return self.patch_cache[index]

    def template_beats(self):
        width, height = self.size()
        beats = pack_samples(self.template, 128)
        assert len(beats) == template_beats(width, height)
        if self.template_length is not None:
            length = self.template_length
            beats = beats[:length] + [self.filler(2, b, 128) for b in range(len(beats), length)]
        return beats

    def expected(self):
        """Result fields; for a malformed block only tag, count and error are specified."""
        width, height = self.size()
        causes = self.errors()
        result, evaluations = search(self.pictures, self.template, self.used(), width, height)
        result["tag"] = self.tag
        result["error"] = 1 if causes else 0
        result["causes"] = causes
        result["check_all"] = 0 if causes else 1
        return result, evaluations

    def check_layout(self, evaluations):
        """Every evaluation predicted through the patch packets must equal the direct
        prediction."""
        width, height = self.size()
        for evaluation in evaluations:
            if evaluation.cost == MAX_COST:
                continue
            candidate = self.candidates[evaluation.candidate]
            for index, (base, vector) in enumerate(((candidate.mv0, evaluation.vector0), (candidate.mv1, evaluation.vector1))):
                through_patch = predict_from_patch(self.patch_beats(index), evaluation.candidate, base, vector, width, height)
                direct = [predict(self.pictures[index], vector, p) for p in template_positions(width, height)]
                if through_patch != direct:
                    raise AssertionError("patch layout differs from the direct prediction, tag %d" % self.tag)
