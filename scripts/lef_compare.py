#!/usr/bin/env python3
"""Compare two abstracts of one block, pin by pin: the same pins with the same shapes, and the
same size, site, obstructions and header. The order of the pins may differ, since a database read
back from a DEF lists the supply pins first. Exits 1 on any other difference. With --new-layout, for
a level laid out again on the same outline and pins, the obstructions follow the new layout's own
shapes: a difference there is reported and does not fail."""
import re
import sys


def parts(path):
    text = open(path).read()
    blocks = {}
    header = []
    pin = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
    for match in pin.finditer(text):
        if match.group(1) in blocks:
            sys.exit(f"lef_compare: FAIL, pin {match.group(1)} twice in {path}")
        blocks[match.group(1)] = match.group(0)
    rest = pin.sub("", text)
    obstruction = re.search(r"^  OBS\n.*?^  END\n", rest, re.M | re.S)
    if obstruction is None or not blocks:
        sys.exit(f"lef_compare: FAIL, {path} has no pins or no obstruction")
    header = rest.replace(obstruction.group(0), "")
    return header, blocks, obstruction.group(0)


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--new-layout"]
    new_layout = len(arguments) != len(sys.argv) - 1
    if len(arguments) != 2:
        sys.exit("usage: lef_compare.py [--new-layout] BASE.lef OTHER.lef")
    base, other = parts(arguments[0]), parts(arguments[1])
    problems = []
    if base[0] != other[0]:
        problems.append("the header (size, class, site or origin) differs")
    for name in sorted(set(base[1]) | set(other[1])):
        if name not in other[1]:
            problems.append(f"pin {name} is missing")
        elif name not in base[1]:
            problems.append(f"pin {name} is new")
        elif base[1][name] != other[1][name]:
            problems.append(f"pin {name} has other shapes")
    obstructions_same = base[2] == other[2]
    if not obstructions_same and not new_layout:
        problems.append("the obstructions differ")
    for problem in problems[:20]:
        print(f"lef_compare: {problem}")
    if problems:
        print(f"lef_compare: FAIL, {len(problems)} differences between {arguments[0]} and {arguments[1]}")
        sys.exit(1)
    if obstructions_same:
        print(f"lef_compare: pass, {len(base[1])} pins, obstructions and header the same in {arguments[1]}")
    else:
        print(f"lef_compare: pass, {len(base[1])} pins and header the same in {arguments[1]}; "
              "its obstructions follow its own layout and differ")


if __name__ == "__main__":
    main()
