import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attrs[word] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [unquote(t) for t in tokens[position + 2:close] if t != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                position = close + (2 if after == ";" else 1)
        else:
            position += 1
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    """A lookup table with its variables, from its template unless it names its own indices."""

    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        self.variables = [template[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template]
        self.indices = []
        for n in (1, 2):
            if f"index_{n}" in group.complex:
                self.indices.append(numbers(group.complex[f"index_{n}"][0][0]))
            elif f"index_{n}" in template:
                self.indices.append(numbers(template[f"index_{n}"]))
        self.values = [numbers(row) for row in group.complex["values"][0]]

    def lookup(self, **point):
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def templates(library):
    found = {}
    for group in library.find("lu_table_template"):
        entry = dict(group.attrs)
        for n in (1, 2):
            if f"index_{n}" in group.complex:
                entry[f"index_{n}"] = group.complex[f"index_{n}"][0][0]
        found[group.name()] = entry
    return found


def read(path):
    """The library group of a Liberty file."""
    with open(path) as file:
        root = parse(file.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]
