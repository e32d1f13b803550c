import difflib
import re
import sys

# ARGUMENTS
# lef_compare.py [--antenna-apart] BASE.lef CHANGED.lef [BASE_NAME CHANGED_NAME]; the names default to A
# and B. With --antenna-apart the pins' antenna figures, which follow each layout's own wiring behind the
# pin, are compared on their own and reported without counting as differences.
arguments = sys.argv[1:]
antenna_apart = "--antenna-apart" in arguments
arguments = [argument for argument in arguments if argument != "--antenna-apart"]
a_file, b_file = arguments[0:2]
a_name, b_name = arguments[2:4] if len(arguments) >= 4 else ("A", "B")


# LEF LINES
# Each line is kept with the macro, pin or obstruction that holds it, its blanks collapsed and its numbers
# read as numbers. Comments are dropped, as they hold no geometry or pin data.
def read(path):
    lines, comments = [], []
    context = "header"
    for raw in open(path):
        text, _, comment = raw.partition("#")
        if comment.strip():
            comments.append(comment.strip())
        words = text.split()
        if not words:
            continue
        if words[0] in ("MACRO", "PIN") and len(words) == 2:
            context = f"{words[0]} {words[1]}"
        elif words[0] == "OBS":
            context = "OBS"
        words = [repr(float(word)) if re.fullmatch(r"-?\d+(\.\d*)?", word) else word for word in words]
        lines.append(f"{context}: {' '.join(words)}")
    return lines, comments


def count(lines, pattern):
    return sum(1 for line in lines if re.search(pattern, line))


try:
    (a_lines, a_comments), (b_lines, b_comments) = read(a_file), read(b_file)
except OSError as error:
    sys.exit(f"MISS {error}")

antenna_notes = []
if antenna_apart:
    def antenna(lines):
        return [line for line in lines if re.match(r"^PIN [^:]+: ANTENNA", line)]

    def pins_of(lines):
        return {line.split(":")[0] for line in lines}

    a_antenna, b_antenna = antenna(a_lines), antenna(b_lines)
    differing = pins_of(set(a_antenna) ^ set(b_antenna))
    antenna_notes.append(f"lef: antenna figures compared apart, {len(a_antenna)} lines in {a_name} and "
                         f"{len(b_antenna)} in {b_name}, {len(differing)} pins differ")
    a_lines = [line for line in a_lines if line not in set(a_antenna)]
    b_lines = [line for line in b_lines if line not in set(b_antenna)]

misses = 0
for label, lines in ((a_name, a_lines), (b_name, b_lines)):
    if not count(lines, r"^MACRO [^:]+: MACRO ") or not count(lines, r"^PIN [^:]+: PIN "):
        misses += 1
        print(f"MISS {label}'s LEF holds no macro or no pin")

# DIFFERENCES
matcher = difflib.SequenceMatcher(None, a_lines, b_lines, autojunk=False)
shown = 0
for operation, a_start, a_end, b_start, b_end in matcher.get_opcodes():
    if operation == "equal":
        continue
    misses += 1
    if shown < 20:
        for line in a_lines[a_start:a_end][:3]:
            print(f"MISS only in {a_name}  {line}")
        for line in b_lines[b_start:b_end][:3]:
            print(f"MISS only in {b_name}  {line}")
        shown += 1

# SUMMARY
print(f"lef: {a_name} {len(a_lines)} lines, {count(a_lines, r'^PIN [^:]+: PIN ')} pins, "
      f"{count(a_lines, r'^PIN [^:]+: RECT ')} pin shapes, {count(a_lines, r'^OBS: RECT ')} obstruction shapes")
print(f"lef: {b_name} {len(b_lines)} lines, {count(b_lines, r'^PIN [^:]+: PIN ')} pins, "
      f"{count(b_lines, r'^PIN [^:]+: RECT ')} pin shapes, {count(b_lines, r'^OBS: RECT ')} obstruction shapes")
print(f"lef: comments left out, {len(a_comments)} in {a_name} and {len(b_comments)} in {b_name}, "
      f"{'equal' if a_comments == b_comments else 'different'}")
for note in antenna_notes:
    print(note)
print(f"lef: {'the abstracts are equal' if not misses else f'{misses} differences'}")
sys.exit(1 if misses else 0)
