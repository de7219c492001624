"""Reader for the flow's settings files, which are flat Tcl `set` lines."""

import os
import re
from pathlib import Path

SETTINGS_DIR = Path(__file__).resolve().parent / "settings"
SET_LINE = re.compile(r"^set\s+(\w+)\s+", re.M)


def _substitute(text, values):
    def replace(match):
        name = match.group(1)
        if name.startswith("::env("):
            return os.environ.get(name[6:-1], "")
        return values.get(name, match.group(0))
    return re.sub(r"\$(::env\(\w+\)|\w+)", replace, text)


def _closing(text, start):
    """Index of the brace or quote that closes the word opened at start."""
    if text[start] == "\"":
        return text.index("\"", start + 1)
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unclosed brace at {start}")


def read(*stages, directory=SETTINGS_DIR):
    """Return the variables of the named stage files, in order, as strings."""
    values = {}
    for stage in stages:
        text = Path(directory, f"{stage}.tcl").read_text()
        position = 0
        while match := SET_LINE.search(text, position):
            name, start = match.group(1), match.end()
            if text[start] in "{\"":
                end = _closing(text, start)
                raw = text[start + 1:end]
                values[name] = raw if text[start] == "{" else _substitute(raw, values)
                position = end + 1
            else:
                end = text.find("\n", start)
                end = len(text) if end < 0 else end
                values[name] = _substitute(text[start:end].split(";")[0].strip(), values)
                position = end
    return values


def words(value):
    return value.split()


def pairs(value):
    items = words(value)
    return dict(zip(items[0::2], items[1::2]))
