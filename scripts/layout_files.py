"""Readers for LEF, DEF and netlist files"""

import functools
import re

KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ParseError(Exception):
    pass


def reader(function):
    """Report a file that ends early or holds a malformed number as a parse error."""
    @functools.wraps(function)
    def wrapped(path, *rest):
        try:
            return function(path, *rest)
        except (IndexError, ValueError) as error:
            raise ParseError(f"{path}: ends early or holds a malformed value ({error})") from error
    return wrapped


def tokens_of(path):
    """Split a LEF or DEF file into words, keeping quoted strings whole and dropping comments."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}") from error
    words = re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text)
    return [word for word in words if not word.startswith("#")]


def statement_end(words, index, path):
    """Return the index of the next ';' at or after index."""
    try:
        return words.index(";", index)
    except ValueError:
        raise ParseError(f"{path}: '{' '.join(words[index:index + 6])}' has no ';'") from None


def block_end(words, index, name, path):
    """Return the index after the words 'END name' that close a block."""
    while index < len(words) - 1:
        if words[index] == "END" and words[index + 1] == name:
            return index + 2
        index += 1
    raise ParseError(f"{path}: no 'END {name}'")


# LEF

LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                  "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "FIXEDMASK"}
LEF_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
LEF_PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK"}


@reader
def read_lef(path, library):
    """Add the sites and macros of one LEF file to library."""
    words = tokens_of(path)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
            return
        if word in LEF_STATEMENTS:
            index = statement_end(words, index, path) + 1
        elif word in LEF_PLAIN_BLOCKS:
            index = block_end(words, index + 1, word, path)
        elif word in LEF_NAMED_BLOCKS:
            index = block_end(words, index + 2, words[index + 1], path)
        elif word == "SITE":
            name = words[index + 1]
            end = block_end(words, index + 2, name, path)
            body = words[index + 2:end - 2]
            if "SIZE" not in body:
                raise ParseError(f"{path}: site {name} has no SIZE")
            at = body.index("SIZE")
            library["sites"][name] = (float(body[at + 1]), float(body[at + 3]))
            index = end
        elif word == "MACRO":
            index = read_macro(words, index + 1, path, library)
        else:
            raise ParseError(f"{path}: unparsed LEF statement '{word}'")
    raise ParseError(f"{path}: no 'END LIBRARY'")


def read_macro(words, index, path, library):
    name = words[index]
    index += 1
    size = None
    kind = None
    while True:
        if index >= len(words) - 1:
            raise ParseError(f"{path}: macro {name} has no END")
        word = words[index]
        if word == "END" and words[index + 1] == name:
            index += 2
            break
        if word == "PIN":
            index = block_end(words, index + 2, words[index + 1], path)
        elif word == "OBS":
            index = words.index("END", index + 1) + 1
        else:
            end = statement_end(words, index, path)
            if word == "SIZE":
                size = (float(words[index + 1]), float(words[index + 3]))
            elif word == "CLASS":
                kind = " ".join(words[index + 1:end])
            index = end + 1
    if size is None or kind is None:
        raise ParseError(f"{path}: macro {name} lacks SIZE or CLASS")
    library["macros"][name] = {"size": size, "class": kind}
    return index


def read_lefs(paths):
    library = {"sites": {}, "macros": {}}
    for path in paths:
        read_lef(path, library)
    return library


# DEF

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "COMPONENTMASKSHIFT", "STYLES", "REGIONS",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                "GROUPS", "BEGINEXT"}


@reader
def read_def(path):
    """Read the outline, rows and components of a DEF file."""
    words = tokens_of(path)
    design = {"units": None, "die": None, "rows": [], "components": []}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == "DESIGN":
            if design["units"] is None or design["die"] is None:
                raise ParseError(f"{path}: no UNITS or DIEAREA")
            return design
        if word in DEF_STATEMENTS:
            end = statement_end(words, index, path)
            fields = words[index:end]
            if word == "UNITS":
                design["units"] = int(fields[3])
            elif word == "DIEAREA":
                points = [int(value) for value in fields[1:] if value not in "()"]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                if len(fields) < 12 or fields[6] != "DO" or fields[8] != "BY" or fields[10] != "STEP":
                    raise ParseError(f"{path}: unparsed row '{' '.join(fields)}'")
                design["rows"].append({"site": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                       "columns": int(fields[7]), "lines": int(fields[9]),
                                       "step_x": int(fields[11]), "step_y": int(fields[12])})
            index = end + 1
        elif word == "COMPONENTS":
            index = read_components(words, index, path, design)
        elif word in DEF_SECTIONS:
            index = block_end(words, index + 1, word, path)
        else:
            raise ParseError(f"{path}: unparsed DEF statement '{word}'")
    raise ParseError(f"{path}: no 'END DESIGN'")


def read_components(words, index, path, design):
    declared = int(words[index + 1])
    index = statement_end(words, index, path) + 1
    while words[index] == "-":
        end = statement_end(words, index, path)
        fields = words[index:end]
        status = None
        for key in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if key in fields:
                status = key
        design["components"].append({"name": fields[1], "master": fields[2], "status": status})
        index = end + 1
    if words[index:index + 2] != ["END", "COMPONENTS"]:
        raise ParseError(f"{path}: unparsed '{words[index]}' in COMPONENTS")
    found = len(design["components"])
    if found != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} and holds {found}")
    return index + 2


# Netlist

NETLIST_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|`\w+|\d+'[sS]?[bodhBODH][\w?]+|\d+|\S",
                           re.DOTALL)
NETLIST_DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}


@reader
def read_netlist(path):
    """Return the (master, instance) pairs of a flat gate-level netlist with one module."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}") from error
    words = [word for word in NETLIST_TOKEN.findall(text) if not word.startswith(("//", "/*"))]
    modules = [index for index, word in enumerate(words) if word == "module"]
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules, a flat netlist has one")
    if "endmodule" not in words:
        raise ParseError(f"{path}: no endmodule")
    index = words.index(";", modules[0]) + 1
    cells = []
    while words[index] != "endmodule":
        word = words[index]
        end = words.index(";", index)
        if word in NETLIST_DECLARATIONS:
            index = end + 1
            continue
        if not re.fullmatch(r"[A-Za-z_][\w$]*", word):
            raise ParseError(f"{path}: unparsed netlist statement '{' '.join(words[index:index + 6])}'")
        at = index + 1
        if words[at] == "#":
            raise ParseError(f"{path}: parameterized instance of {word}")
        instance = words[at]
        if words[at + 1] != "(" or words[end - 1] != ")":
            raise ParseError(f"{path}: unparsed instance '{' '.join(words[index:index + 6])}'")
        cells.append((word, instance))
        index = end + 1
    return cells
