"""Copy a flat Verilog netlist from stdin to stdout with one output port made an inner wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = re.sub(r"\s*,\s*" + port + r"\b|\b" + port + r"\s*,\s*", "", text[:header_end], count=1)
body = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text[header_end:], count=1)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit(f"remove_port: no output port {port}")
sys.stdout.write(header + body)
