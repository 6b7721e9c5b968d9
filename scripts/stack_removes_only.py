#!/usr/bin/env python3
"""Fail unless each seven-metal copy keeps the kit file's lines, in order, with some left out."""
import re
import sys

LAYER_MAP = re.compile(r"^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>.*)$")


def is_subsequence(kept, source):
    position = 0
    for item in kept:
        while position < len(source) and source[position] != item:
            position += 1
        if position == len(source):
            return False
        position += 1
    return True


def check(source_path, copy_path):
    source = open(source_path).read().split("\n")
    copy = open(copy_path).read().split("\n")

    # KLayout's layer map is one line, so its entries are compared one by one
    source_maps = [line for line in source if LAYER_MAP.match(line)]
    copy_maps = [line for line in copy if LAYER_MAP.match(line)]
    if len(source_maps) != len(copy_maps):
        return f"{copy_path}: {len(copy_maps)} layer maps against {len(source_maps)} in the kit"
    for source_map, copy_map in zip(source_maps, copy_maps):
        source_head, source_entries, source_tail = LAYER_MAP.match(source_map).groups()
        copy_head, copy_entries, copy_tail = LAYER_MAP.match(copy_map).groups()
        if (source_head, source_tail) != (copy_head, copy_tail) or \
                not is_subsequence(copy_entries.split(";"), source_entries.split(";")):
            return f"{copy_path}: the layer map holds an entry that the kit's does not"
        copy[copy.index(copy_map)] = source_map

    if not is_subsequence(copy, source):
        added = next((line for line in copy if line not in source), None)
        where = f", first '{added.strip()}'" if added is not None else ", in another order"
        return f"{copy_path}: lines that the kit's {source_path} does not hold{where}"
    return None


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        print("usage: stack_removes_only.py KIT_FILE COPY [KIT_FILE COPY ...]", file=sys.stderr)
        return 2
    failures = []
    for source_path, copy_path in zip(sys.argv[1::2], sys.argv[2::2]):
        failure = check(source_path, copy_path)
        if failure:
            failures.append(failure)
    for failure in failures:
        print(f"stack: FAIL, {failure}")
    if failures:
        return 1
    print(f"stack: PASS, {len(sys.argv) // 2} copies only remove from the kit's files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
