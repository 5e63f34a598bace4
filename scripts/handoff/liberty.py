# Clock tree path values of a Liberty file

import bisect
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.DOTALL)
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, start):
        self.kind = kind
        self.arguments = arguments
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}: unreadable text at offset {position}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, match.start(), match.end()
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


# Read the group tree, keeping the offsets of each complex attribute
def parse(text, path):
    stream = list(tokens(text, path))
    index = 0
    root = Group("file", [], 0)
    stack = [root]
    while index < len(stream):
        word, start, _ = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced brace at offset {start}")
            stack.pop().end = stream[index][2]
            index += 1
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            continue
        if index + 1 >= len(stream):
            raise LibertyError(f"{path}: the file ends inside a statement")
        follower = stream[index + 1][0]
        if follower == ":":
            if index + 2 >= len(stream):
                raise LibertyError(f"{path}: the file ends inside attribute {word}")
            stack[-1].attributes[word] = unquote(stream[index + 2][0])
            index += 3
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            continue
        if follower != "(":
            raise LibertyError(f"{path}: unparsed statement '{word} {follower}' at offset {start}")
        arguments = []
        cursor = index + 2
        while cursor < len(stream) and stream[cursor][0] != ")":
            if stream[cursor][0] != ",":
                arguments.append(unquote(stream[cursor][0]))
            cursor += 1
        if cursor >= len(stream):
            raise LibertyError(f"{path}: unclosed parenthesis of {word} at offset {start}")
        close = stream[cursor][2]
        cursor += 1
        if cursor < len(stream) and stream[cursor][0] == "{":
            group = Group(word, arguments, start)
            stack[-1].groups.append(group)
            stack.append(group)
            index = cursor + 1
            continue
        stack[-1].complex.setdefault(word, []).append((arguments, start, close))
        index = cursor
        if index < len(stream) and stream[index][0] == ";":
            index += 1
    if len(stack) != 1:
        raise LibertyError(f"{path}: the file ends inside group {stack[-1].kind}")
    return root


def numbers(items, path, what):
    values = []
    for item in items:
        for word in item.replace("\\", " ").split(","):
            if word.strip():
                try:
                    values.append(float(word))
                except ValueError:
                    raise LibertyError(f"{path}: {what} holds '{word.strip()}', no number")
    return values


class Table:
    def __init__(self, axis, values, start, end):
        self.axis = axis
        self.values = values
        self.start = start
        self.end = end

    # Interpolate along the slew axis, holding the end values beyond it
    def at(self, slew):
        if not self.axis:
            return self.values[0]
        if slew <= self.axis[0]:
            return self.values[0]
        if slew >= self.axis[-1]:
            return self.values[-1]
        upper = bisect.bisect_right(self.axis, slew)
        low, high = self.axis[upper - 1], self.axis[upper]
        share = (slew - low) / (high - low)
        return self.values[upper - 1] + share * (self.values[upper] - self.values[upper - 1])


class Library:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        root = parse(self.text, path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise LibertyError(f"{path} holds {len(libraries)} libraries, not 1")
        self.library = libraries[0]
        self.templates = {}
        for template in self.library.find("lu_table_template"):
            axis = template.complex.get("index_1")
            variable = template.attributes.get("variable_1")
            self.templates[template.arguments[0]] = (variable, numbers(axis[0][0], path, "index_1") if axis else [])
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path} holds {len(cells)} cells, not 1")
        self.cell = cells[0]

    def table(self, group):
        if len(group.arguments) != 1:
            raise LibertyError(f"{self.path}: table {group.kind} has no template")
        name = group.arguments[0]
        entries = group.complex.get("values")
        if not entries or len(entries) != 1:
            raise LibertyError(f"{self.path}: table {group.kind}({name}) has no single values statement")
        arguments, start, end = entries[0]
        values = numbers(arguments, self.path, f"{group.kind}({name})")
        if name == "scalar":
            axis = []
        else:
            if name not in self.templates:
                raise LibertyError(f"{self.path}: template {name} is not defined")
            variable, axis = self.templates[name]
            if "index_1" in group.complex:
                axis = numbers(group.complex["index_1"][0][0], self.path, "index_1")
            if variable != "input_net_transition":
                raise LibertyError(f"{self.path}: clock tree table of template {name} is indexed by {variable}")
        if len(values) != max(1, len(axis)):
            raise LibertyError(f"{self.path}: {group.kind}({name}) holds {len(values)} values for "
                               f"{len(axis)} indices")
        return Table(axis, values, start, end)

    # {pin: {(type, sense, edge): Table}} of every clock pin
    def clock_trees(self):
        found = {}
        for pin in self.cell.find("pin"):
            if pin.attributes.get("clock") != "true":
                continue
            name = pin.arguments[0]
            found[name] = {}
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type")
                if kind not in TREE_TYPES:
                    continue
                sense = timing.attributes.get("timing_sense")
                if sense not in ("positive_unate", "negative_unate"):
                    raise LibertyError(f"{self.path}: pin {name} has a {kind} of sense {sense}")
                for edge in ("rise", "fall"):
                    tables = timing.find(f"cell_{edge}")
                    if len(tables) > 1:
                        raise LibertyError(f"{self.path}: pin {name} has {len(tables)} {kind} cell_{edge} tables")
                    if tables:
                        key = (kind, sense, edge)
                        if key in found[name]:
                            raise LibertyError(f"{self.path}: pin {name} has two {kind} {sense} {edge} values")
                        found[name][key] = self.table(tables[0])
        return found
