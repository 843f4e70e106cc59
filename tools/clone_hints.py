# ----------------------------------------------------------------------------
# clone_hints.py : eqcheck hints that pair cloned registers
# ----------------------------------------------------------------------------

"""Writes FOLDER/hints.lec, which maps every clone of the placed netlist and its register onto the register of
the golden netlist, in the form that gatesyn's write_hints gives its own register copies.

eqcheck pairs registers one to one under mode reset and finds no partner for a clone (u_x$_DFF_PP0__clone_2 of
u_x$_DFF_PP0_). The hints are not believed: the checker proves each map line, and a clone whose inputs differ
from its register's fails the proof.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*sg13g2_\w+\s+(\\\S+|[A-Za-z_]\S*)\s*\(", re.M)
CLONE = re.compile(r"^(.+)_clone_\d+$")


def instances(path):
    with open(path) as handle:
        return {name.lstrip("\\") for name in INSTANCE.findall(handle.read())}


def hint_lines(golden, candidate):
    clones = sorted(name for name in candidate if CLONE.match(name))
    registers = []
    for clone in clones:
        register = CLONE.match(clone).group(1)
        if register not in candidate:
            raise SystemExit(f"clone_hints: {clone} has no register {register} in the placed netlist")
        if register not in golden:
            raise SystemExit(f"clone_hints: {clone} has no register {register} in the golden netlist")
        if register not in registers:
            registers.append(register)

    # Each clone, then each register that was cloned, as its own partner
    pairs = [(clone, CLONE.match(clone).group(1)) for clone in clones] + [(name, name) for name in registers]
    lines = []
    for index, (placed, source) in enumerate(pairs):
        lines += [f"word c{index} = B:@q:{placed}", f"word o{index} = A:@q:{source}", f"map c{index} = o{index}"]
    return clones, registers, lines


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: clone_hints.py GOLDEN.v PLACED.v FOLDER")
    golden_path, candidate_path, folder = sys.argv[1:]
    clones, registers, lines = hint_lines(instances(golden_path), instances(candidate_path))
    with open(f"{folder}/hints.lec", "w") as handle:
        handle.write(f"# written by tools/clone_hints.py from {candidate_path}\n")
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"clone_hints: {len(clones)} clones of {len(registers)} registers")


if __name__ == "__main__":
    main()
