#!/usr/bin/env python3
"""Ratio of extracted to estimated slew at SS on the pins that break the limit once extracted."""
import sys

LIMIT = 320.0


def read(path):
    slews = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                pin, slew = fields
                slews[pin] = float(slew)
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return slews


estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
over = sorted((slew, pin) for pin, slew in extracted.items() if slew > LIMIT)
print(f"{len(over)} pins over {LIMIT:.0f} ps extracted at SS; "
      f"{len(estimate)} and {len(extracted)} pins at 100 ps or more on the estimate and extracted")
ratios = []
for slew, pin in reversed(over):
    if pin in estimate:
        ratio = slew / estimate[pin]
        ratios.append(ratio)
        print(f"{pin} extracted {slew:.1f} estimate {estimate[pin]:.1f} ratio {ratio:.2f}")
    else:
        # under 100 ps on the estimate, or a pin that the ECO made
        print(f"{pin} extracted {slew:.1f} estimate under 100 ps or no such pin, ratio over {slew / 100:.2f}")
if ratios:
    print(f"ratio on the {len(ratios)} pins found on both sides: {min(ratios):.2f} to {max(ratios):.2f}")
both = [extracted[pin] / estimate[pin] for pin in estimate if pin in extracted and estimate[pin] >= 150]
if both:
    both.sort()
    print(f"ratio over every pin at 150 ps or more on the estimate ({len(both)}): median {both[len(both) // 2]:.2f}, "
          f"95th percentile {both[int(len(both) * 0.95)]:.2f}, highest {both[-1]:.2f}")
