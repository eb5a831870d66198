# Flow settings reader

import re


def read_settings(path, settings=None):
    """Return the variables that a make file and its includes set, continuation lines joined."""
    settings = {} if settings is None else settings
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        include = re.match(r"\s*include\s+(\S+)", line)
        if include:
            read_settings(include.group(1), settings)
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*:?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings
