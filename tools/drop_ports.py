# =============================================================================
# drop_ports.py
# Copy of a flat netlist without some outputs
# =============================================================================

import re
import sys


def drop(text, names):
    header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("drop_ports: no module header")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"drop_ports: no port {' '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # A dropped port stays as a wire of its width, so its drivers stay too.
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            raise SystemExit(f"drop_ports: no single output declaration of {name}")
        wire = re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;", text, re.M)
        text = declaration.sub("" if wire else r"\1wire\2" + name + ";", text)
    return text


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: drop_ports.py PORT.. < netlist > copy")
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
