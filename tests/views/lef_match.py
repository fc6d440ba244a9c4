#!/usr/bin/env python3
"""Outline and pins of each abstract against the standard grade's abstract of the same level."""
import argparse
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

DEFAULT_FILES = ("views/fast/vaslui_slice.lef", "views/fast/vaslui.lef")
OUTLINE = ("UNITS", "FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY")


class Unreadable(Exception):
    pass


def statements(path):
    """(line number, words) of every statement, comments and blank lines left out."""
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words:
            yield number, words


def numbers(words, count, where):
    if len(words) != count:
        raise Unreadable(f"{where}: expected {count} numbers, found '{' '.join(words)}'")
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{' '.join(words)}' is not a list of numbers") from None


def ended(words, where):
    """The words of a statement without its closing semicolon."""
    if words[-1] != ";":
        raise Unreadable(f"{where}: no ';' at the end of '{' '.join(words)}'")
    return words[:-1]


def read_lef(path):
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    lef = {"path": path, "macro": None, "outline": {}, "pins": {}, "order": []}
    lines = statements(path)
    state = "library"
    pin = port = None
    layer = None
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if keyword == "UNITS" and len(words) == 1:
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if lef["macro"] is not None:
                    raise Unreadable(f"{where}: a second macro {words[1]}")
                lef["macro"] = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                lef["outline"]["UNITS"] = numbers(ended(words, where)[2:], 1, where)
            elif words == ["END", "UNITS"]:
                state = "library"
            else:
                raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
        elif state == "macro":
            if keyword == "FOREIGN":
                body = ended(words, where)[1:]
                if not body:
                    raise Unreadable(f"{where}: FOREIGN names no cell")
                lef["outline"]["FOREIGN"] = (body[0],) + numbers(body[1:], len(body) - 1, where)
            elif keyword == "CLASS":
                lef["outline"]["CLASS"] = tuple(ended(words, where)[1:])
            elif keyword == "ORIGIN":
                lef["outline"]["ORIGIN"] = numbers(ended(words, where)[1:], 2, where)
            elif keyword == "SIZE":
                body = ended(words, where)[1:]
                if len(body) != 3 or body[1] != "BY":
                    raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
                lef["outline"]["SIZE"] = numbers([body[0], body[2]], 2, where)
            elif keyword == "SYMMETRY":
                lef["outline"]["SYMMETRY"] = tuple(sorted(ended(words, where)[1:]))
            elif keyword == "PIN" and len(words) == 2:
                name = words[1]
                if name in lef["pins"]:
                    raise Unreadable(f"{where}: pin {name} a second time")
                pin = {"name": name, "DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
                lef["pins"][name] = pin
                lef["order"].append(name)
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                state = "obs"
            elif words == ["END", lef["macro"]]:
                state = "library"
            else:
                raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
        elif state == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                body = ended(words, where)[1:]
                if len(body) != 1:
                    raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
                pin[keyword] = body[0]
            elif words == ["PORT"]:
                port = []
                layer = None
                pin["ports"].append(port)
                state = "port"
            elif words == ["END", pin["name"]]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                body = ended(words, where)[1:]
                if len(body) != 1:
                    raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
                layer = body[0]
            elif keyword == "RECT":
                if layer is None:
                    raise Unreadable(f"{where}: a rectangle before any layer")
                rect = numbers(ended(words, where)[1:], 4, where)
                if state == "port":
                    port.append((layer, rect))
            elif words == ["END"]:
                if state == "port" and not port:
                    raise Unreadable(f"{where}: pin {pin['name']} has a port without shapes")
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                raise Unreadable(f"{where}: unparsed line '{' '.join(words)}'")
        else:
            raise Unreadable(f"{where}: a line after END LIBRARY")
    if state != "done":
        raise Unreadable(f"{path}: ends inside {state}, without END LIBRARY")
    if lef["macro"] is None:
        raise Unreadable(f"{path}: no macro")
    for key in ("CLASS", "SIZE"):
        if key not in lef["outline"]:
            raise Unreadable(f"{path}: macro {lef['macro']} has no {key}")
    if not lef["pins"]:
        raise Unreadable(f"{path}: macro {lef['macro']} has no pins")
    return lef


def shown(value):
    if value is None:
        return "none"
    return " ".join(str(part) for part in value) if isinstance(value, tuple) else str(value)


def shape_text(shape):
    layer, rect = shape
    return f"{layer} {' '.join(str(value) for value in rect)}"


def compare(lef, reference):
    """Lines that say where the abstract differs from the reference."""
    ours, theirs = lef["path"], reference["path"]
    out = []
    for key in OUTLINE:
        mine, other = lef["outline"].get(key), reference["outline"].get(key)
        if mine != other:
            out.append(f"{key}: {shown(mine)} in {ours}, {shown(other)} in {theirs}")
    for name in reference["order"]:
        if name not in lef["pins"]:
            out.append(f"pin {name}: only in {theirs}")
    for name in lef["order"]:
        if name not in reference["pins"]:
            out.append(f"pin {name}: only in {ours}")
            continue
        pin, other = lef["pins"][name], reference["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if pin[key] != other[key]:
                out.append(f"pin {name}: {key} {shown(pin[key])} in {ours}, {shown(other[key])} in {theirs}")
        if len(pin["ports"]) != len(other["ports"]):
            out.append(f"pin {name}: {len(pin['ports'])} ports in {ours}, {len(other['ports'])} in {theirs}")
        mine = sorted(shape for port in pin["ports"] for shape in port)
        others = sorted(shape for port in other["ports"] for shape in port)
        for shape in sorted(set(mine) - set(others)):
            out.append(f"pin {name}: shape {shape_text(shape)} only in {ours}")
        for shape in sorted(set(others) - set(mine)):
            out.append(f"pin {name}: shape {shape_text(shape)} only in {theirs}")
        if set(mine) == set(others) and len(mine) != len(others):
            out.append(f"pin {name}: {len(mine)} shapes in {ours}, {len(others)} in {theirs}")
    common = [name for name in lef["order"] if name in reference["pins"]]
    reference_common = [name for name in reference["order"] if name in lef["pins"]]
    if common != reference_common:
        index = next(i for i, (a, b) in enumerate(zip(common, reference_common)) if a != b)
        out.append(f"pin order: pin {index + 1} of those in both is {common[index]} in {ours}, "
                   f"{reference_common[index]} in {theirs}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", nargs="*", type=Path, help=f"abstracts to check (default: {' '.join(DEFAULT_FILES)})")
    parser.add_argument("--reference-dir", type=Path, default=Path("views"),
                        help="folder of the standard grade's abstracts (default: views)")
    args = parser.parse_args()
    files = args.lef or [Path(name) for name in DEFAULT_FILES]
    failed = 0
    for path in files:
        try:
            lef = read_lef(path)
            reference = read_lef(args.reference_dir / f"{lef['macro']}.lef")
        except Unreadable as error:
            print(f"FAIL lef match: {error}")
            failed += 1
            continue
        differences = compare(lef, reference)
        shapes = sum(len(port) for pin in lef["pins"].values() for port in pin["ports"])
        if differences:
            print(f"FAIL lef match {lef['macro']}: {path} against {reference['path']}, "
                  f"{len(differences)} differences")
            for line in differences:
                print(f"  {line}")
            failed += 1
        else:
            print(f"PASS lef match {lef['macro']}: {path} against {reference['path']}, same outline, "
                  f"{len(lef['pins'])} pins with {shapes} shapes in the same order")
    print(f"lef match: {len(files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
