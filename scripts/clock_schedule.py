#!/usr/bin/env python3
"""Top clock schedule: check that it fits, and write it for the clock stage and the specification."""

import argparse
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


class ScheduleError(Exception):
    pass


def need(table, key, where):
    if key not in table:
        raise ScheduleError(f"{where} has no {key}")
    return table[key]


def read_schedule(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ScheduleError(f"{path} can't be read: {error}") from error
    rules = need(settings, "rules", path)
    link = need(settings, "link", path)
    groups = need(settings, "group", path)
    names = [need(group, "name", f"{path} group") for group in groups]
    if len(set(names)) != len(names):
        raise ScheduleError(f"{path} names a group twice")
    for name in ("top", "engines", "task"):
        if name not in names:
            raise ScheduleError(f"{path} has no group {name}")
    for group in groups:
        for key in (*CORNERS, "tolerance_ps", "reason", "sinks"):
            need(group, key, f"{path} group {group['name']}")
    return rules, link, {group["name"]: group for group in groups}


def link_leads(rules, link):
    """Least lead of a link group over its engine at each corner, in ps.

    The capture path from the feed is late-derated and the engine's path from the feed is
    early-derated, so at FF the group must lead by the derate's share of the engine's unshared
    path for the capture clock, derated, to stay at or ahead of the engine's registers, derated.
    The lead at SS follows from the measured ratio of the groups' leads at the two corners."""
    feed = need(link, "feed", "[link]")
    unshared = need(need(link, "unshared_ps", "[link]"), feed, "[link.unshared_ps]")
    early = need(rules, "early_derate", "[rules]")
    late = need(rules, "late_derate", "[rules]")
    ratio = need(link, "slow_to_fast", "[link]")
    leads = {"fast": unshared * (late - early) / late}
    leads["slow"] = leads["fast"] * ratio
    return feed, unshared, leads


def check(rules, link, groups):
    """Failures of the schedule, one line each."""
    ceiling = rules["period_ps"] * rules["port_share"] - rules["port_margin_ps"]
    feed, unshared, leads = link_leads(rules, link)
    failures = []
    engines = groups["engines"]
    for corner in CORNERS:
        total = engines[corner] + leads[corner] + engines["tolerance_ps"] + link["tolerance_ps"]
        print(f"clock schedule: {CORNER_NAMES[corner]} link group fed from the {feed}, engine lead "
              f"{engines[corner]:.1f} + link lead {leads[corner]:.1f} + tolerances "
              f"{engines['tolerance_ps'] + link['tolerance_ps']:.1f} = {total:.1f} ps, ceiling {ceiling:.2f} ps")
        if total > ceiling:
            failures.append(f"link groups at {CORNER_NAMES[corner]} reach {total:.1f} ps ahead of the top's mean "
                            f"with tolerances, over {ceiling:.2f} ps")
        for name, group in groups.items():
            if name != "engines" and group.get("port") and group[corner] + group["tolerance_ps"] > ceiling:
                failures.append(f"group {name} at {CORNER_NAMES[corner]} reaches "
                                f"{group[corner] + group['tolerance_ps']:.1f} ps ahead, over {ceiling:.2f} ps")
    return ceiling, feed, leads, failures


def write_tcl(path, rules, link, groups, leads, feed):
    lines = ["# Top clock schedule, written by scripts/clock_schedule.py from flow/bvh_builder/clock_schedule.toml",
             f"set ::clock_schedule_feed {feed}",
             f"set ::clock_schedule_link_tolerance {link['tolerance_ps']}",
             "set ::clock_schedule_link_lead [dict create " +
             " ".join(f"{corner} {leads[corner]:.2f}" for corner in CORNERS) + "]",
             "set ::clock_schedule [dict create]"]
    for name, group in groups.items():
        lines.append(f"dict set ::clock_schedule {{{name}}} [dict create slow {group['slow']} fast {group['fast']} "
                     f"tolerance {group['tolerance_ps']}]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_rst(path, rules, link, groups, leads, feed, ceiling):
    rows = []
    for name, group in groups.items():
        rows.append((name, group["sinks"], f"{group['slow']:+.0f} / {group['fast']:+.0f} ps",
                     f"{group['tolerance_ps']:.0f} ps", group["reason"]))
    rows.append(("link u_engineN", "capture of engine N's link outputs",
                 f"{leads['slow']:+.1f} / {leads['fast']:+.1f} over N",
                 f"{link['tolerance_ps']:.0f} ps", link["reason"]))
    heads = ("Group", "Sinks", "Lead at SS / FF", "Tolerance", "Reason")
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = "   " + " ".join("=" * width for width in widths)
    text = [".. Written by scripts/clock_schedule.py from flow/bvh_builder/clock_schedule.toml",
            "",
            ".. table:: Top clock schedule, leads ahead of the mean of the strip and channel registers",
            "",
            rule,
            "   " + " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(),
            rule]
    for row in rows:
        text.append("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text += [rule, "",
             f"The link groups are fed from {'a tap on their own engine' + chr(39) + 's branch' if feed == 'tap' else 'the trunk' + chr(39) + 's centre'}. "
             f"Each port group, with its tolerance, stays within {ceiling:.2f} ps of the mean, 5 ps inside "
             f"{rules['port_share']:.0%} of {rules['period_ps']} ps.", ""]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--schedule", default="flow/bvh_builder/clock_schedule.toml")
    parser.add_argument("--tcl", help="write the schedule as Tcl for the clock stage")
    parser.add_argument("--rst", help="write the schedule's table for the specification")
    args = parser.parse_args()
    try:
        rules, link, groups = read_schedule(args.schedule)
        ceiling, feed, leads, failures = check(rules, link, groups)
    except ScheduleError as error:
        print(f"CLOCK SCHEDULE FAIL: {error}")
        return 1
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"CLOCK SCHEDULE FAIL: {len(failures)} items")
        return 1
    if args.tcl:
        write_tcl(args.tcl, rules, link, groups, leads, feed)
    if args.rst:
        write_rst(args.rst, rules, link, groups, leads, feed, ceiling)
    print("CLOCK SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
