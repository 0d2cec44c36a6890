#!/usr/bin/env python3
"""Prints the settings that a stage reads, for its key (Makefile, STAGE KEYS).

Usage: stage_env.py FILE... [-- SETTING...]

FILE are the files that the stage's key hashes; the scripts among them (.tcl, .py, .sh) are searched for
the environment variables they read ($::env(NAME), $env(NAME), os.environ and os.getenv), and each name
found is printed with its value in this process's environment, or as unset. SETTING are NAME=VALUE
settings that the stage's command line gives the script itself; they stand in for the environment's
value, and any other text after '--' (a command-line argument, say) is printed as it is. A script that
cannot be read stops the key with an error.
"""
import os
import re
import sys

SCRIPT_SUFFIXES = (".tcl", ".py", ".sh")
PATTERNS = (
    re.compile(r"\benv\(([A-Za-z_][A-Za-z_0-9]*)\)"),
    re.compile(r"\benviron(?:\.get)?\s*[\(\[]\s*[\"']([A-Za-z_][A-Za-z_0-9]*)[\"']"),
    re.compile(r"\bgetenv\(\s*[\"']([A-Za-z_][A-Za-z_0-9]*)[\"']"),
)


def main(argv):
    files, extra = argv, []
    if "--" in argv:
        cut = argv.index("--")
        files, extra = argv[:cut], argv[cut + 1:]
    settings = {}
    lines = []
    for item in extra:
        name, sep, value = item.partition("=")
        if sep and re.fullmatch(r"[A-Za-z_][A-Za-z_0-9]*", name):
            settings[name] = value
        else:
            lines.append(f"argument {item}")
    names = set(settings)
    for path in files:
        if not path.endswith(SCRIPT_SUFFIXES):
            continue
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        for pattern in PATTERNS:
            names.update(pattern.findall(text))
    for name in sorted(names):
        if name in settings:
            lines.append(f"{name}={settings[name]}")
        elif name in os.environ:
            lines.append(f"{name}={os.environ[name]}")
        else:
            lines.append(f"{name} unset")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])
