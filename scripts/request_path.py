"""Distance between successive request-path registers of the top, from its DEF.

    request_path.py TOP.def

Column k's request bits pass stage 0 to stage k and then a port register. Each pair of
successive registers must stand no further apart (x plus y) than the column pitch, the
distance between the west edges of u_part0 and u_part2. Prints PASS or FAIL
request_path and exits 1 on FAIL.
"""
import re
import sys

PORTS = ("ref_request", "cur_request", "rc_request")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    places = {}
    units = None
    try:
        with open(sys.argv[1]) as stream:
            inside = False
            for line in stream:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = re.match(r"\s*- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if found:
                        places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    except OSError as error:
        print(f"FAIL request_path: {error}")
        return 1
    if units is None or "u_part0" not in places or "u_part2" not in places:
        print(f"FAIL request_path: {sys.argv[1]} gives no units or no u_part0 and u_part2")
        return 1
    pitch = abs(places["u_part2"][0] - places["u_part0"][0])

    def register(pattern):
        names = [name for name in places if re.fullmatch(pattern, name)]
        if len(names) != 1:
            raise KeyError(f"{len(names)} registers match {pattern}")
        return names[0]

    pairs = []
    try:
        for column in range(4):
            for stage in range(column + 1):
                for bit in range(6):
                    here = register(rf"u_request_path\.g_column\[{column}\]\.stage\[{stage}\]\[{bit}\]\$\S*")
                    if stage < column:
                        there = register(rf"u_request_path\.g_column\[{column}\]\.stage\[{stage + 1}\]\[{bit}\]\$\S*")
                    else:
                        port = PORTS[bit % 3]
                        index = 2 * column + bit // 3
                        there = register(rf"u_request_path\.{port}\[{index}\]\$\S*")
                    pairs.append((here, there))
    except KeyError as error:
        print(f"FAIL request_path: {error}")
        return 1
    longest = 0
    failures = []
    for here, there in pairs:
        distance = abs(places[here][0] - places[there][0]) + abs(places[here][1] - places[there][1])
        longest = max(longest, distance)
        if distance > pitch:
            failures.append(f"  {here} to {there}: {distance / units:.1f} um")
    for line in failures[:10]:
        print(line)
    if failures:
        print(f"FAIL request_path: {len(failures)} of {len(pairs)} successive registers further apart than "
              f"the column pitch of {pitch / units:.1f} um, the longest {longest / units:.1f} um")
        return 1
    print(f"PASS request_path: {len(pairs)} successive registers, the longest {longest / units:.1f} um apart, "
          f"within the column pitch of {pitch / units:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
