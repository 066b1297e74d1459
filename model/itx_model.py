"""Inverse transform reference model"""

from itx_matrices import DCT2, DST7, DCT8, TYPE_NAMES, matrix

# Header codes
SINGLE_TREE = 0
DUAL_TREE_LUMA = 1
DUAL_TREE_CHROMA = 2
ISP_NO_SPLIT = 0
ISP_HOR_SPLIT = 1
ISP_VER_SPLIT = 2

# Input header fields: name, low bit, width
HEADER_FIELDS = [
    ("log2_w", 0, 3),
    ("log2_h", 4, 3),
    ("cidx", 8, 2),
    ("tree_type", 10, 2),
    ("intra", 12, 1),
    ("mip", 13, 1),
    ("isp", 14, 2),
    ("sbt", 16, 1),
    ("sbt_hor", 17, 1),
    ("sbt_pos", 18, 1),
    ("lfnst_idx", 20, 2),
    ("mts_idx", 24, 3),
    ("mts_en", 28, 1),
    ("mts_intra_en", 29, 1),
    ("mts_inter_en", 30, 1),
    ("tag", 48, 16),
]

HEADER_DEFAULTS = {name: 0 for name, _, _ in HEADER_FIELDS}
HEADER_DEFAULTS.update(log2_w=2, log2_h=2)

HEADER_USED_MASK = 0
for _name, _low, _width in HEADER_FIELDS:
    HEADER_USED_MASK |= ((1 << _width) - 1) << _low
HEADER_RESERVED_MASK = ~HEADER_USED_MASK & ((1 << 64) - 1)

# Output header bits
OUT_LOG2_W = 16
OUT_LOG2_H = 20
OUT_TYPE_HOR = 24
OUT_TYPE_VER = 26
OUT_LFNST = 28
OUT_DEPTH = 29
OUT_ERROR = 32
OUT_ERR_HEADER = 33
OUT_ERR_SHORT = 34
OUT_ERR_LONG = 35

# IRQ_STATUS bits
IRQ_BLOCK_DONE = 1
IRQ_ERR_HEADER = 2
IRQ_ERR_SHORT = 4
IRQ_ERR_LONG = 8

# ERR_BLOCK fields, with the kinds at their IRQ_STATUS bit positions
ERR_VALID = 1
ERR_KINDS = IRQ_ERR_HEADER | IRQ_ERR_SHORT | IRQ_ERR_LONG
ERR_LOG2_W = 4
ERR_LOG2_H = 8
ERR_NUMBER = 16

MASK64 = (1 << 64) - 1


def err_block_word(kinds, number, log2_w, log2_h):
    """ERR_BLOCK value for an error of the given kinds in one block."""
    return (ERR_VALID | (kinds & ERR_KINDS) | (log2_w & 7) << ERR_LOG2_W
            | (log2_h & 7) << ERR_LOG2_H | (number & 0xFFFF) << ERR_NUMBER)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack16(values):
    """Four signed 16-bit values into one 64-bit word, first at bit 0."""
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * i)
    return word


def unpack16(word):
    return [to_signed16(word >> (16 * i)) for i in range(4)]


# Header encode and decode

def encode_header(**fields):
    """Header word from field values. Unknown names raise, values wrap."""
    values = dict(HEADER_DEFAULTS)
    for name in fields:
        if name not in values and name != "reserved":
            raise KeyError("no header field %r" % name)
    values.update(fields)

    word = 0
    for name, low, width in HEADER_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << low
    word |= values.get("reserved", 0) & HEADER_RESERVED_MASK
    return word


def decode_header(word):
    return {name: (word >> low) & ((1 << width) - 1)
            for name, low, width in HEADER_FIELDS}


# Transform type derivation

def derive_types(width, height, cidx, tree_type, intra, mip, isp, sbt,
                 sbt_hor, sbt_pos, lfnst_idx, mts_idx, mts_en, mts_intra_en):
    """trTypeHor, trTypeVer and ApplyLfnstFlag per ITU-T H.266, clause 8.7.4.1."""

    # decide implicit MTS
    implicit = mts_en and (
        isp != ISP_NO_SPLIT
        or (sbt and max(width, height) <= 32)
        or (not mts_intra_en and intra and lfnst_idx == 0 and not mip))

    # pick the kernel of each direction
    if cidx > 0 or (isp != ISP_NO_SPLIT and lfnst_idx != 0):
        type_hor, type_ver = DCT2, DCT2
    elif implicit:
        if sbt:
            type_hor, type_ver = {
                (0, 0): (DCT8, DST7),
                (0, 1): (DST7, DST7),
                (1, 0): (DST7, DCT8),
                (1, 1): (DST7, DST7),
            }[(sbt_hor, sbt_pos)]
        else:
            type_hor = DST7 if 4 <= width <= 16 else DCT2
            type_ver = DST7 if 4 <= height <= 16 else DCT2
    else:
        type_hor, type_ver = {
            0: (DCT2, DCT2),
            1: (DST7, DST7),
            2: (DCT8, DST7),
            3: (DST7, DCT8),
            4: (DCT8, DCT8),
        }[mts_idx]

    # derive ApplyLfnstFlag
    if tree_type == SINGLE_TREE:
        apply_lfnst = lfnst_idx > 0 and cidx == 0
    else:
        apply_lfnst = lfnst_idx > 0

    return type_hor, type_ver, int(apply_lfnst)


def nonzero_size(width, height, type_hor, type_ver, apply_lfnst):
    if apply_lfnst:
        side = 4 if width == 4 or height == 4 else 8
        return side, side
    return (min(width, 16 if type_hor else 32),
            min(height, 16 if type_ver else 32))


class Block:
    """Context of one accepted header."""

    def __init__(self, header_word, bit_depth):
        self.bit_depth = bit_depth
        fields = decode_header(header_word)
        self.fields = dict(fields)
        self.tag = fields["tag"]
        self.err_header = False

        # substitute illegal codes
        for name in ("log2_w", "log2_h"):
            if fields[name] > 6:
                fields[name] = 6
                self.err_header = True
            elif fields[name] < 2:
                fields[name] = 2
                self.err_header = True
        substitutes = [("cidx", 3, 2), ("tree_type", 3, 0), ("isp", 3, 0),
                       ("lfnst_idx", 3, 0)]
        for name, code, value in substitutes:
            if fields[name] == code:
                fields[name] = value
                self.err_header = True
        if fields["mts_idx"] > 4:
            fields["mts_idx"] = 0
            self.err_header = True

        self.log2_w = fields["log2_w"]
        self.log2_h = fields["log2_h"]
        self.width = 1 << self.log2_w
        self.height = 1 << self.log2_h

        # derive the types
        self.type_hor, self.type_ver, self.apply_lfnst = derive_types(
            self.width, self.height, fields["cidx"], fields["tree_type"],
            fields["intra"], fields["mip"], fields["isp"], fields["sbt"],
            fields["sbt_hor"], fields["sbt_pos"], fields["lfnst_idx"],
            fields["mts_idx"], fields["mts_en"], fields["mts_intra_en"])

        # fall back to DCT-2 on a 64-sample side
        if self.width == 64 and self.type_hor != DCT2:
            self.type_hor = DCT2
            self.err_header = True
        if self.height == 64 and self.type_ver != DCT2:
            self.type_ver = DCT2
            self.err_header = True

        # The nonzero region follows the processed types, so a substituted
        # direction expects 32 inputs like any other 64-point DCT-2.
        self.nonzero_w, self.nonzero_h = nonzero_size(
            self.width, self.height, self.type_hor, self.type_ver,
            self.apply_lfnst)
        self.expected_beats = self.nonzero_w * self.nonzero_h // 4

        self.beats = []
        self.err_short = False
        self.err_long = False
        self.number = 0

    def output_header(self):
        word = self.tag
        word |= self.log2_w << OUT_LOG2_W
        word |= self.log2_h << OUT_LOG2_H
        word |= self.type_hor << OUT_TYPE_HOR
        word |= self.type_ver << OUT_TYPE_VER
        word |= self.apply_lfnst << OUT_LFNST
        word |= (1 if self.bit_depth == 10 else 0) << OUT_DEPTH
        flags = 0
        if self.err_header:
            flags |= 1 << OUT_ERR_HEADER
        if self.err_short:
            flags |= 1 << OUT_ERR_SHORT
        if self.err_long:
            flags |= 1 << OUT_ERR_LONG
        if flags:
            flags |= 1 << OUT_ERROR
        return word | flags

    def coefficients(self):
        """Coefficient array [row][column] with missing beats as zero."""
        coef = [[0] * self.width for _ in range(self.height)]
        groups = self.nonzero_h // 4
        for b, word in enumerate(self.beats):
            x = b // groups
            r = b % groups
            for i, value in enumerate(unpack16(word)):
                coef[4 * r + i][x] = value
        return coef

    def residual_beats(self):
        residual = inverse_transform(
            self.coefficients(), self.type_hor, self.type_ver,
            self.nonzero_w, self.nonzero_h, self.bit_depth)
        beats = []
        for y in range(self.height):
            for c in range(self.width // 4):
                beats.append(pack16(residual[y][4 * c:4 * c + 4]))
        return beats

    def describe(self):
        fields = self.fields
        parts = [
            "tag %d" % self.tag,
            "%dx%d" % (self.width, self.height),
            "log2 codes %d/%d" % (fields["log2_w"], fields["log2_h"]),
            "cidx %d" % fields["cidx"],
            "tree %d" % fields["tree_type"],
            "intra %d" % fields["intra"],
            "mip %d" % fields["mip"],
            "isp %d" % fields["isp"],
            "sbt %d/%d/%d" % (fields["sbt"], fields["sbt_hor"],
                              fields["sbt_pos"]),
            "lfnst %d" % fields["lfnst_idx"],
            "mts_idx %d" % fields["mts_idx"],
            "mts_en %d%d%d" % (fields["mts_en"], fields["mts_intra_en"],
                               fields["mts_inter_en"]),
            "->",
            "hor %s" % TYPE_NAMES[self.type_hor],
            "ver %s" % TYPE_NAMES[self.type_ver],
            "lfnst_applied %d" % self.apply_lfnst,
            "nonzero %dx%d" % (self.nonzero_w, self.nonzero_h),
            "depth %d" % self.bit_depth,
        ]
        errors = [name for name, flag in (("header", self.err_header),
                                          ("short", self.err_short),
                                          ("long", self.err_long)) if flag]
        parts.append("errors " + (",".join(errors) if errors else "none"))
        return " ".join(parts)


# Two-pass inverse transform

def inverse_transform(coef, type_hor, type_ver, nonzero_w, nonzero_h,
                      bit_depth):
    """Residual [row][column] from coefficients [row][column]."""
    height = len(coef)
    width = len(coef[0])
    vertical = matrix(type_ver, height)
    horizontal = matrix(type_hor, width)

    # run the vertical pass on nonzero columns
    middle = [[0] * nonzero_w for _ in range(height)]
    for x in range(nonzero_w):
        column = [coef[k][x] for k in range(nonzero_h)]
        for y in range(height):
            total = 0
            for k in range(nonzero_h):
                total += vertical[k][y] * column[k]
            middle[y][x] = clip3(-32768, 32767, (total + 64) >> 7)

    # run the horizontal pass
    shift = 20 - bit_depth
    offset = 1 << (shift - 1)
    residual = []
    for y in range(height):
        row = middle[y]
        out = []
        for x in range(width):
            total = 0
            for k in range(nonzero_w):
                total += horizontal[k][x] * row[k]
            out.append(clip3(-32768, 32767, (total + offset) >> shift))
        residual.append(out)
    return residual


# Stream model

class Beat:
    def __init__(self, first, last, data):
        self.first = int(bool(first))
        self.last = int(bool(last))
        self.data = data & MASK64


class SetBitDepth:
    def __init__(self, bit_depth):
        if bit_depth not in (8, 10):
            raise ValueError("bit depth must be 8 or 10")
        self.bit_depth = bit_depth


class Gap:
    def __init__(self, cycles):
        if not 0 < cycles < 65536:
            raise ValueError("gap must be 1 to 65535 cycles")
        self.cycles = cycles


class Drain:
    pass


class StreamResult:
    def __init__(self):
        self.beats = []
        self.blocks = []
        self.open_block = None
        self.irq_status = 0
        self.blocks_in = 0
        self.blocks_out = 0
        self.dropped_outside = 0
        self.drain_marks = []
        self.error_cycles = []
        self.err_block = 0


def run_stream(events, bit_depth=8):
    """Output beats (last, data) for a list of input events.

    Gaps and drains only change timing. A drain records how many output
    beats precede it.

    The result also lists the errors of each core cycle that raises any
    (error_cycles) and gives ERR_BLOCK after the stream (err_block), as the
    first of them since the core reset. A header-only block that arrives
    while a block is open raises its ERR_SHORT one cycle after its header.
    The model takes that cycle on its own, before the next beat, which holds
    at any input timing because the block drops coef_ready in the cycle after
    every header.
    """
    result = StreamResult()
    block = None

    def finish(current):
        kinds = 0
        if len(current.beats) < current.expected_beats:
            current.err_short = True
            kinds |= IRQ_ERR_SHORT
        if current.err_long:
            kinds |= IRQ_ERR_LONG
        result.irq_status |= kinds
        beats = [current.output_header()] + current.residual_beats()
        for i, word in enumerate(beats):
            result.beats.append((int(i == len(beats) - 1), word))
        result.blocks.append(current)
        result.blocks_out += 1
        result.irq_status |= IRQ_BLOCK_DONE
        return kinds

    def raised(kinds, owner):
        if not kinds:
            return
        word = err_block_word(kinds, owner.number, owner.fields["log2_w"],
                              owner.fields["log2_h"])
        result.error_cycles.append(word)
        if not result.err_block:
            result.err_block = word

    for event in events:
        if isinstance(event, SetBitDepth):
            bit_depth = event.bit_depth
            continue
        if isinstance(event, Drain):
            result.drain_marks.append(len(result.beats))
            continue
        if isinstance(event, Gap):
            continue
        if not isinstance(event, Beat):
            raise TypeError("unknown stream event %r" % (event,))

        # open a block on a header, ending the open one
        if event.first:
            ended = block
            end_kinds = finish(ended) if ended is not None else 0
            block = Block(event.data, bit_depth)
            result.blocks_in += 1
            block.number = result.blocks_in
            header_kinds = IRQ_ERR_HEADER if block.err_header else 0
            result.irq_status |= header_kinds
            late_kinds = 0
            if event.last:
                if ended is None:
                    header_kinds |= finish(block)
                else:
                    late_kinds = finish(block)

            # errors of both blocks in one cycle go to the block that ends
            if end_kinds:
                raised(end_kinds | header_kinds, ended)
            else:
                raised(header_kinds, block)
            raised(late_kinds, block)
            if event.last:
                block = None
            continue

        # drop beats outside blocks
        if block is None:
            result.dropped_outside += 1
            result.irq_status |= IRQ_ERR_LONG
            continue

        # keep or drop a data beat
        if len(block.beats) < block.expected_beats:
            block.beats.append(event.data)
        else:
            block.err_long = True
        if event.last:
            raised(finish(block), block)
            block = None

    result.open_block = block
    return result


def array_cycles(block, lanes=8):
    """Rough array cycles of one block with the given lane count."""
    def one_pass(vectors, outputs, nonzero):
        group = 4 if nonzero == 4 else lanes
        return vectors * -(-outputs // group) * nonzero // 4

    return (one_pass(block.nonzero_w, block.height, block.nonzero_h)
            + one_pass(block.height, block.width, block.nonzero_w))
