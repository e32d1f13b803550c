import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(r",\s*\b%s\b" % re.escape(port), "", header)
    header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
body = text[header_end:]
for port in ports:
    body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                  r"\1wire\2%s;" % port, body, count=1, flags=re.M)
sys.stdout.write(header + body)
