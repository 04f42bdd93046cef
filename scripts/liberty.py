"""Liberty reader"""

import re

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse(path):
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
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
            value = tokens[position + 2].strip('"')
            stack[-1].attributes[word] = value
            position += 3
            while position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(word, arguments)
                while position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


def first_value(values_text):
    numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values_text)
    if not numbers:
        raise ValueError(f"no number in '{values_text}'")
    return float(numbers[0])
