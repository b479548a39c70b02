#!/usr/bin/env python3
# Counterexample trace to case events

import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAMETER = re.compile(r'(\w+): (\w+)')
KINDS = {
    "Continue": "",
    "ContinueRelease": " release",
    "RestartList": " restart list",
    "RestartStrip": " restart strip",
    "RestartFan": " restart fan",
}


def slot_number(name):
    return name.rsplit("_", 1)[-1]


def pipeline_events(parameters, state):
    events = []

    # Name each vertex by the order of its handshake
    if "vertex_slot" in parameters:
        slot = slot_number(parameters["vertex_slot"])
        name = chr(ord("A") + state["vertices"])
        state["vertices"] += 1
        state["latest"][slot] = name
        events.append(f"vertex {name} slot {slot}")
    if "word_slot" in parameters:
        slot = slot_number(parameters["word_slot"])
        name = state["latest"].get(slot, "?")
        events.append(f"word {name} slot {slot}{KINDS[parameters['kind']]}")
    if parameters.get("drain") == "true":
        events.append("take")
    if parameters.get("commit_request") == "true":
        events.append("commit")
    return events


def message_step(rule, parameters):
    words = [rule]
    for key, value in parameters.items():
        if key == "s" or value.startswith("slot_t"):
            words.append(f"slot {slot_number(value)}")
        else:
            words.append(f"{key} {value}")
    return " ".join(words)


def main():
    text = sys.stdin.read()
    if "error trace" not in text:
        print("no counterexample trace in the input", file=sys.stderr)
        return 1
    trace = text.split("error trace", 1)[1]
    lines = [line.strip() for line in trace.splitlines()[1:] if line.strip()]
    print(f"# model: {lines[0].split(': ')[-1]}")
    state = {"vertices": 0, "latest": {}}
    cycle = 0
    for line in trace.splitlines():
        match = RULE.match(line.strip())
        if not match:
            continue
        rule = match.group(1)
        parameters = dict(PARAMETER.findall(match.group(2)))
        if rule == "shader export stops":
            print("#     shader export stops, setup takes every triangle")
            continue
        if rule == "shader export resumes":
            print("#     drained, shader export resumes")
            continue
        if rule == "cycle with shader export stopped":
            events = ["take"]
        elif "drain" in parameters:
            events = pipeline_events(parameters, state)
        else:
            print(f"#  -  {message_step(rule, parameters)}")
            continue
        if events:
            print(f"{cycle:3d}  " + ", ".join(events))
        cycle += 1
    if cycle:
        print(f"# {cycle:3d}  end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
