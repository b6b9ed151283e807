"""Read a level's settings file, as the stage scripts see it, into Python."""
import subprocess

DUMP = r"""
set skip [info globals]
source [lindex $argv 0]
set out {}
foreach name [lsort [info globals]] {
  if {$name ni $skip && $name ni {skip out}} {
    lappend out $name [set ::$name]
  }
}
puts $out
"""


def split(text):
    """Split a Tcl list into its elements (braces and plain words)."""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index].replace("\\[", "[").replace("\\]", "]"))
    return items


def numbers(text):
    return [float(item) for item in split(text)]


def load(path):
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=DUMP, text=True,
                            capture_output=True, check=True)
    items = split(result.stdout)
    return dict(zip(items[0::2], items[1::2]))
