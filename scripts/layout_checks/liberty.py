# Liberty reader

import re

from layout_files import CannotRun, need_file, open_text

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    """The library group of a Liberty file, with groups, simple and complex attributes."""
    need_file(path, "Liberty")
    with open_text(path) as handle:
        tokens = [word for word in TOKEN.findall(handle.read()) if not word.startswith("/*") and word != "\\\n"]
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return group
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                end = tokens.index(";", position)
                group.attributes[word] = unquote(" ".join(tokens[position + 2:end]))
                position = end + 1
            elif following == "(":
                close = tokens.index(")", position)
                values = [unquote(value) for value in tokens[position + 2:close] if value != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(word, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex[word] = values
            else:
                raise CannotRun(f"{path}: Liberty statement not read near {' '.join(tokens[position:position + 6])!r}")
        raise CannotRun(f"{path}: the Liberty file ends inside a {kind} group")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise CannotRun(f"{path} does not begin with a library group")
    close = tokens.index(")")
    position = close + 2
    return parse_group("library", [unquote(word) for word in tokens[2:close] if word != ","])


def numbers(values):
    return [float(word) for value in values for word in value.replace("\\", " ").replace(",", " ").split()]


class Table:
    """A lookup table with the variables of its template, interpolated and extrapolated linearly."""

    def __init__(self, group, templates):
        template = templates.get(group.name()) if group.name() != "scalar" else None
        if group.name() != "scalar" and template is None:
            raise CannotRun(f"table template {group.name()} is not defined")
        self.variables = []
        self.indexes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if index is None:
                raise CannotRun(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.indexes.append(numbers(index))
        self.values = numbers(group.complex.get("values", []))
        size = 1
        for index in self.indexes:
            size *= len(index)
        if len(self.values) != size:
            raise CannotRun(f"table {group.kind} has {len(self.values)} values for indexes of {size}")

    def at(self, point):
        """Value at {variable: value}; every variable of the table must be given."""
        for variable in self.variables:
            if variable not in point:
                raise CannotRun(f"no value given for the table variable {variable}")
        return self._at([point[variable] for variable in self.variables], self.indexes, self.values)

    def _at(self, coordinates, indexes, values):
        if not indexes:
            return values[0]
        index = indexes[0]
        stride = len(values) // len(index)
        if len(index) == 1:
            return self._at(coordinates[1:], indexes[1:], values[:stride])
        low = 0
        while low < len(index) - 2 and coordinates[0] > index[low + 1]:
            low += 1
        below = self._at(coordinates[1:], indexes[1:], values[low * stride:(low + 1) * stride])
        above = self._at(coordinates[1:], indexes[1:], values[(low + 1) * stride:(low + 2) * stride])
        share = (coordinates[0] - index[low]) / (index[low + 1] - index[low])
        return below + share * (above - below)


def templates_of(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.find(kind):
            found[group.name()] = group
    return found
