import fnmatch
import math
import re
import sys
import tomllib

config_file, mode, dump_file = sys.argv[1:4]
# the configuration's own entries, without what it includes
with open(config_file, "rb") as handle:
    entries = [entry for entry in tomllib.load(handle).get("timing", {}).get("port", [])
               if mode in entry.get("modes", [mode])]

# smallest -max and largest -min delay of each port
delay_line = re.compile(r"set_(input|output)_delay\s+(\S+)\s+(.*?)\[get_ports (?:\{([^}]*)\}|(\S+))\]\s*$")
largest = {}
smallest = {}
failed = 0
with open(dump_file) as dump:
    for line in dump:
        match = delay_line.match(line.strip())
        if not match:
            if re.match(r"set_(input|output)_delay\b", line):
                print(f"FAIL unread line: {line.strip()}")
                failed += 1
            continue
        direction, value, flags, braced, plain = match.groups()
        ports = braced if braced is not None else plain
        flags = flags.split()
        for port in ports.split():
            key = (direction, port)
            if "-min" not in flags:
                smallest[key] = min(smallest.get(key, math.inf), float(value))
            if "-max" not in flags:
                largest[key] = max(largest.get(key, -math.inf), float(value))

for entry in entries:
    for direction in ("input", "output"):
        bounds = entry.get(f"{direction}_ns")
        if bounds is None:
            continue
        low, high = bounds
        ports = sorted(port for kind, port in smallest if kind == direction
                       and any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in entry["name"]))
        if not ports:
            print(f"FAIL {direction} budget for {' '.join(entry['name'])} matches no port")
            failed += 1
        for port in ports:
            maximum = smallest[(direction, port)]
            minimum = largest.get((direction, port), low)
            if maximum < high - 1e-6 or minimum > low + 1e-6:
                print(f"FAIL {port} {direction} delay -max {maximum:.3f} -min {minimum:.3f} ns, budget {low} to {high} ns")
                failed += 1
        print(f"{len(ports)} {direction} ports of {' '.join(entry['name'])} against {high} ns")

print("BUDGETS FAIL" if failed else "BUDGETS PASS")
sys.exit(1 if failed else 0)
