#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\{|\}|;|[^\s{};]+(?:\s*\([^)]*\))?|\S')


def groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    stack = []
    pending = None
    for token in TOKEN.findall(text):
        if token == "{":
            stack.append(pending or ("", ""))
            pending = None
        elif token == "}":
            if not stack:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif token == ";":
            pending = None
        else:
            found = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", token)
            if found:
                pending = (found.group(1), found.group(2).strip())
            yield stack, token


def limits(path):
    text = open(path).read()
    default = None
    result = {}
    attribute = None
    for stack, token in groups(text):
        if attribute is not None:
            if token == ":":
                continue
            value = float(token.strip('"'))
            kinds = [kind for kind, _name in stack]
            if kinds == ["library"]:
                default = value
            elif "cell" in kinds and stack[-1][0] in ("pin", "bus", "bundle"):
                cell = stack[kinds.index("cell")][1]
                pin = re.sub(r"\[.*$", "", stack[-1][1])
                key = (cell, pin)
                result[key] = min(value, result.get(key, value))
            attribute = None
        elif token in ("max_transition", "default_max_transition"):
            attribute = token
    cells = set()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        cells.add(match.group(1))
    return default, result, cells


def main():
    """Prints a Tcl table of max_transition by cell and pin, buses by their base name, and each cell's
    library default for pins without their own."""
    lines = []
    for path in sys.argv[1:]:
        try:
            default, result, cells = limits(path)
        except (OSError, ValueError) as error:
            print("liberty_limits: %s: %s" % (path, error), file=sys.stderr)
            return 1
        for (cell, pin), value in sorted(result.items()):
            lines.append("set ::liberty_limit(%s/%s) %g" % (cell, pin, value))
        if default is not None:
            for cell in sorted(cells):
                lines.append("set ::liberty_default(%s) %g" % (cell, default))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
