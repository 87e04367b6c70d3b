#!/usr/bin/env python3
# Aged slow-corner views

import os
import re
import sys
from pathlib import Path

AGING = 1.06
SUFFIX = "aged15y"
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}

# Delay forms this script does not scale, so it refuses a library that has them.
UNHANDLED = {
    "intrinsic_rise", "intrinsic_fall", "rise_resistance", "fall_resistance",
    "rise_propagation", "fall_propagation", "retaining_rise", "retaining_fall",
    "cell_degradation", "output_current_rise", "output_current_fall",
    "ocv_sigma_cell_rise", "ocv_sigma_cell_fall",
    "ocv_sigma_rise_transition", "ocv_sigma_fall_transition",
    "k_process_cell_rise", "k_process_cell_fall",
}

TOKEN = re.compile(
    r'(?P<comment>/\*.*?\*/)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<space>\s+|\\\r?\n)'
    r'|(?P<punct>[(){}:;,])'
    r'|(?P<word>[^\s(){}:;,"\\]+)',
    re.S,
)
NUMBER = re.compile(r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?')


class LibertyError(Exception):
    pass


def tokenize(text, name):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{name}:{line}: cannot read {text[position:position + 20]!r}")
        tokens.append([match.lastgroup, match.group()])
        position = match.end()
    return tokens


def scale_token(token, name, line):
    if token[0] == "word":
        if not NUMBER.fullmatch(token[1]):
            raise LibertyError(f"{name}:{line}: table entry {token[1]!r} is not a number")
        token[1] = f"{float(token[1]) * AGING:.7g}"
        return 1
    body = token[1][1:-1]
    scaled = []
    for field in body.split(","):
        field = field.strip()
        if not NUMBER.fullmatch(field):
            raise LibertyError(f"{name}:{line}: table entry {field!r} is not a number")
        scaled.append(f"{float(field) * AGING:.7g}")
    token[1] = '"' + ", ".join(scaled) + '"'
    return len(scaled)


def derive(source, target):
    name = source.name
    tokens = tokenize(source.read_text(), name)

    # Number the lines
    lines = []
    line = 1
    for _, value in tokens:
        lines.append(line)
        line += value.count("\n")

    # Skip blanks and comments
    def next_index(index):
        while index < len(tokens):
            kind, value = tokens[index]
            if kind not in ("space", "comment"):
                return index
            index += 1
        return index

    def fail(index, message):
        raise LibertyError(f"{name}:{lines[min(index, len(lines) - 1)]}: {message}")

    stack = []
    counts = {table: 0 for table in DELAY_TABLES | CONSTRAINT_TABLES}
    has_values = []
    entries = 0
    library = None
    index = next_index(0)

    while index < len(tokens):
        kind, value = tokens[index]

        # Close a group
        if value == "}":
            if not stack:
                fail(index, "unbalanced closing brace")
            group = stack.pop()
            values_seen = has_values.pop()
            if group in counts and stack and stack[-1] == "timing":
                if not values_seen:
                    fail(index, f"{group} table without values")
                counts[group] += 1
            index = next_index(index + 1)
            continue

        if kind != "word":
            fail(index, f"unexpected {value!r}")
        if value in UNHANDLED:
            fail(index, f"{value} is a delay form that is not scaled")
        statement = value
        after = next_index(index + 1)
        if after >= len(tokens):
            fail(index, f"file ends after {statement}")

        # Read a simple attribute
        if tokens[after][1] == ":":
            position = after + 1
            seen_value = False
            while position < len(tokens):
                kind, value = tokens[position]
                if value == ";":
                    position += 1
                    break
                if value == "}":
                    break
                if kind == "space" and seen_value and "\n" in value and not value.startswith("\\"):
                    break
                if kind not in ("space", "comment"):
                    seen_value = True
                position += 1
            if not seen_value:
                fail(after, f"{statement} has no value")
            index = next_index(position)
            continue

        if tokens[after][1] != "(":
            fail(after, f"expected ':' or '(' after {statement}")

        # Read the arguments
        arguments = []
        position = next_index(after + 1)
        while position < len(tokens) and tokens[position][1] != ")":
            if tokens[position][1] in ("(", "{", "}", ";"):
                fail(position, f"unexpected {tokens[position][1]!r} in the arguments of {statement}")
            if tokens[position][0] in ("word", "string"):
                arguments.append(position)
            position = next_index(position + 1)
        if position >= len(tokens):
            fail(after, f"unclosed arguments of {statement}")
        following = next_index(position + 1)

        # Open a group
        if following < len(tokens) and tokens[following][1] == "{":
            if statement == "library":
                if stack or library is not None:
                    fail(index, "more than one library group")
                if len(arguments) != 1:
                    fail(index, "library group without one name")
                library = tokens[arguments[0]]
            stack.append(statement)
            has_values.append(False)
            index = next_index(following + 1)
            continue

        # Scale a delay table
        if statement == "values" and stack:
            has_values[-1] = True
            if stack[-1] in DELAY_TABLES:
                if len(stack) < 2 or stack[-2] != "timing":
                    fail(index, f"{stack[-1]} outside a timing group")
                if not arguments:
                    fail(index, "values without entries")
                for argument in arguments:
                    entries += scale_token(tokens[argument], name, lines[argument])
        if following < len(tokens) and tokens[following][1] == ";":
            following = next_index(following + 1)
        index = following

    if stack:
        raise LibertyError(f"{name}: file ends inside group {'/'.join(stack)}")
    if library is None:
        raise LibertyError(f"{name}: no library group")
    if not any(counts[table] for table in DELAY_TABLES):
        raise LibertyError(f"{name}: no delay table found")

    # Rename the library
    old_name = library[1].strip('"')
    match = re.fullmatch(r"(.+?)_((?:slow|typ|fast)_\w+)", old_name)
    if not match:
        raise LibertyError(f"{name}: library name {old_name} does not end in a corner")
    new_name = f"{match.group(1)}_{SUFFIX}_{match.group(2)}"
    library[1] = new_name

    # Write the view
    header = (
        f"/* Generated by scripts/derive_views.py from {source}; do not edit.\n"
        f"   Delay and transition tables (cell_rise, cell_fall, rise_transition, fall_transition)\n"
        f"   are scaled by {AGING} for 15-year aging. Constraint tables (setup, hold, recovery,\n"
        f"   removal, pulse width) are the kit's own. */\n"
    )
    target.write_text(header + "".join(value for _, value in tokens))
    return old_name, new_name, counts, entries


def main():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    sources = [
        kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
        kit / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    if "PDK_ROOT" not in os.environ:
        print("derive_views: PDK_ROOT is not set", file=sys.stderr)
        return 1
    views = Path("build/views")
    views.mkdir(parents=True, exist_ok=True)

    for source in sources:
        print(f"derive_views: reading {source}")
        if not source.is_file():
            print(f"derive_views: {source} is missing", file=sys.stderr)
            return 1
        stem = source.stem
        match = re.fullmatch(r"(.+?)_((?:slow|typ|fast)_\w+)", stem)
        target = views / f"{match.group(1)}_{SUFFIX}_{match.group(2)}.lib"
        try:
            old_name, new_name, counts, entries = derive(source, target)
        except LibertyError as error:
            print(f"derive_views: {error}", file=sys.stderr)
            return 1
        scaled = ", ".join(f"{counts[t]} {t}" for t in sorted(DELAY_TABLES))
        kept = ", ".join(f"{counts[t]} {t}" for t in sorted(CONSTRAINT_TABLES))
        print(f"derive_views: library {old_name} -> {new_name}")
        print(f"derive_views: scaled by {AGING}: {scaled} ({entries} entries)")
        print(f"derive_views: kept as the kit has them: {kept} (setup, hold, recovery, removal, pulse width)")
        print(f"derive_views: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
