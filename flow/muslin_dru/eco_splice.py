#!/usr/bin/env python3
"""Puts the routes of a metal-only change into the edited layout's DEF.

Every net that the routing session held keeps its wires from the edited DEF;
every other net takes its route from the routing session."""

import re
import sys

edited, routed, changed_list, held_list, target = sys.argv[1:6]
changed = set(open(changed_list).read().split())
held = set(open(held_list).read().split())


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit("eco_splice: no NETS section")
    return start.end(), end.start()


def statements(body):
    return re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S)


routed_text = open(routed).read()
begin, end = nets_section(routed_text)
routes = {}
for statement in statements(routed_text[begin:end]):
    name = statement.split()[1]
    if name in held:
        continue
    if "+ ROUTED" in statement:
        match = re.search(r"\+ ROUTED .*?(?=\n\s*\+ (?!ROUTED)|;\s*$)", statement, re.S)
        if not match:
            sys.exit(f"eco_splice: {name} is not routed")
        routes[name] = match.group(0)
missing = changed - set(routes)
if missing:
    sys.exit(f"eco_splice: {len(missing)} changed nets not in the routed DEF, such as {sorted(missing)[0]}")

edited_text = open(edited).read()
begin, end = nets_section(edited_text)
body = edited_text[begin:end]
spliced = 0


def splice(match):
    global spliced
    statement = match.group(0)
    name = statement.split()[1]
    if name not in routes:
        return statement
    if name in changed and "+ ROUTED" in statement:
        sys.exit(f"eco_splice: {name} still has wires in the edited DEF")
    spliced += 1
    trailing = statement[len(statement.rstrip()):]
    statement = re.sub(r"\s*\+ ROUTED .*?(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)", "", statement, flags=re.S)
    return re.sub(r"\s*;\s*$", f"\n  {routes[name]} ;", statement) + trailing


body = re.sub(r"^\s*- .*?;\s*$", splice, body, flags=re.M | re.S)
if spliced != len(routes):
    sys.exit(f"eco_splice: {spliced} of {len(routes)} routed nets found in the edited DEF")
open(target, "w").write(edited_text[:begin] + body + edited_text[end:])
print(f"eco_splice: routes of {spliced} nets ({len(changed)} changed) put into {target}, {len(held)} held")
