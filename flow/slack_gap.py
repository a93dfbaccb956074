import re
import statistics
import sys

# Compares endpoint slacks of the global-route estimate with those of the
# extracted layout, for one corner and one side.
line_pattern = re.compile(r'^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)')


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = line_pattern.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(5))
    if not slacks:
        sys.exit(f'slack_gap: no endpoint in {path}')
    return slacks


estimate = read_slacks(sys.argv[1])
extracted = read_slacks(sys.argv[2])
common = sorted(set(estimate) & set(extracted))
loss = sorted((estimate[pin] - extracted[pin], pin) for pin in common)
values = [value for value, _ in loss]
print(f'{len(common)} endpoints in both ({len(estimate)} estimated, {len(extracted)} extracted)')
print(f'slack lost by extraction: mean {statistics.mean(values):.1f} ps, deviation {statistics.pstdev(values):.1f} ps, '
      f'99th percentile {values[int(0.99 * (len(values) - 1))]:.1f} ps, worst {values[-1]:.1f} ps, best {values[0]:.1f} ps')
tight = [(estimate[pin], extracted[pin], pin) for pin in common if extracted[pin] < 10.0]
for first, last, pin in sorted(tight, key=lambda entry: entry[1])[:12]:
    print(f'  {pin}: {first:.1f} -> {last:.1f} ps')
print(f'worst estimated {min(estimate.values()):.1f} ps, worst extracted {min(extracted.values()):.1f} ps')
near = sorted(estimate[pin] - extracted[pin] for pin in common if estimate[pin] < 20.0)
if near:
    print(f'{len(near)} endpoints within 20 ps at the estimate lose: mean {statistics.mean(near):.1f} ps, '
          f'99th percentile {near[int(0.99 * (len(near) - 1))]:.1f} ps, worst {near[-1]:.1f} ps')
