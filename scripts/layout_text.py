# DEF and LEF text reading

import re


class LayoutTextError(ValueError):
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
    raise LayoutTextError(f"DEF section {section} has no end")


def die_area(line):
    """Give the die's box (x0, y0, x1, y1) from a DIEAREA line."""
    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
    return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))


def read_lef_masters(paths):
    """Return each macro's and site's class and size in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and words[-1] != ";"):
                    name = words[1]
                    masters[name] = {"class": "SITE" if words[0] == "SITE" else None, "size": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise LayoutTextError("no macro found in the LEF files")
    return masters
