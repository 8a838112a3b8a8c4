# DEF text reading

import re


class DefError(ValueError):
    pass


def def_statements(handle, section):
    """Yield the statements of one DEF section, each joined onto one line."""
    statement = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            return
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise DefError(f"DEF section {section} has no end")


def die_area(line):
    """Give the die's box (x0, y0, x1, y1) from a DIEAREA line."""
    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
    return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
