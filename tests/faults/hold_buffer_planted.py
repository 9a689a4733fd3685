"""Fault: one buffer of the routed DEF made into a delay cell, as a setup
rebuffer on a delay-cell master would be. The hold-buffer check must name it."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
found = re.compile(r"^(\s*-\s+(\S+)\s+)(BUFx2_ASAP7_75t_[RLS]+)(\s)", re.M).search(text, start, end)
if found is None:
    sys.exit(f"hold_buffer_planted: no BUFx2 in the COMPONENTS of {path}")
print(f"hold_buffer_planted: {found.group(2)} {found.group(3)} -> HB1xp67_ASAP7_75t_R")
text = text[:found.start(3)] + "HB1xp67_ASAP7_75t_R" + text[found.end(3):]
open(path, "w").write(text)
