#!/usr/bin/env python3
import os
import re
import sys

BLOCK = re.compile(r"always\s*@\s*\([^)]*\)\s*begin\b")


def block_end(text, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start + match.end()
    return None


# Icarus has no $past. An always block that holds only assertions and reads $past is left out of
# the copy that Icarus compiles; any other use of $past stops the check.
def strip(text):
    removed = 0
    position = 0
    result = []
    for match in BLOCK.finditer(text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        if end is None:
            raise ValueError("always block without its end")
        block = text[match.start():end]
        code = re.sub(r"//[^\n]*", "", block)
        if "$past" not in code:
            continue
        body = code[code.index("begin") + len("begin"):code.rindex("end")]
        statements = [part for part in body.split(";") if part.strip()]
        if not all("assert" in statement for statement in statements):
            raise ValueError("$past outside an assertion block")
        result.append(text[position:match.start()])
        result.append("// assertion block with $past left out for Icarus\n")
        position = end
        removed += 1
    result.append(text[position:])
    text = "".join(result)
    if "$past" in re.sub(r"//[^\n]*", "", text):
        raise ValueError("$past outside an assertion block")
    return text, removed


def main():
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    for path in sys.argv[2:]:
        text = open(path).read()
        try:
            text, removed = strip(text)
        except ValueError as error:
            print("FAIL rtl copy: %s: %s" % (path, error))
            return 1
        if removed:
            print("note: %s: %d assertion block(s) with $past left out of the Icarus copy" % (path, removed))
        with open(os.path.join(output, os.path.basename(path)), "w") as copy:
            copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
