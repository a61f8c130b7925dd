#!/usr/bin/env python3
# Functional ECO plan for the bank

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402
from cones import ConeError, say  # noqa: E402

HELD = {"scan_en": 0}
EXCLUDED_OUTPUTS = (r"scan_out",)
SPARES = (r"spare_.*",)
BUFFER = re.compile(r"^(BUF|HB)")


# Strongly connected components of a graph given as node to successors (Tarjan)
def strongly_connected(graph):
    index = {}
    low = {}
    stack = []
    on_stack = set()
    components = []
    counter = 0
    nodes = set(graph) | {node for successors in graph.values() for node in successors}
    for root in sorted(nodes):
        if root in index:
            continue
        work = [(root, iter(sorted(graph.get(root, ()))))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(sorted(graph.get(successor, ())))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = set()
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.add(member)
                    if member == node:
                        break
                components.append(component)
    return components


def family(master):
    # Function family of a kit cell: its name without drive strength and flavour
    found = re.match(r"^(.*?)(x\d+f?|xp\d+)_ASAP7_75t_(R|L|SL)$", master)
    return found.group(1) if found else master


class Placement:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.areas = {}
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if parts and parts[0] == "port":
                    self.ports[parts[1]] = (float(parts[2]), float(parts[3]))
                    continue
                if parts and parts[0] == "master":
                    self.areas[parts[1]] = float(parts[2])
                    continue
                if not parts or parts[0] != "cell":
                    continue
                name, master, x, y, area = parts[1], parts[2], float(parts[3]), float(parts[4]), float(parts[5])
                self.cells[name] = {"master": master, "x": x, "y": y, "area": area}
        if not self.cells or not self.ports:
            raise ConeError(f"{path}: no cell or no port")
        xs = [cell["x"] for cell in self.cells.values()]
        ys = [cell["y"] for cell in self.cells.values()]
        self.center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    def area(self, master):
        if master not in self.areas:
            raise ConeError(f"no area known for {master}")
        return self.areas[master]

    def at(self, name):
        cell = self.cells.get(name)
        if cell is None:
            raise ConeError(f"no placement for {name}")
        return cell["x"], cell["y"]


class Planner:
    def __init__(self, comparison, placement, reach):
        self.fixes = []
        self.fix_targets = []
        self.muxes = {}
        self.mux_targets = {}
        self.preset = {}
        self.promoted_old = {}
        self.looping = set()
        self.c = comparison
        self.a = comparison.a
        self.b = comparison.b
        self.graph = comparison.graph
        self.cells = comparison.cells
        self.placement = placement
        self.reach = reach

    # Target endpoints: changed, hard to prove, and those of new registers
    def targets(self):
        keys = list(self.c.changed) + list(self.c.hard) + [key for key in self.c.new if ":kind:" not in key]
        return sorted(set(keys) | set(self.mux_targets))

    def endpoint_nets(self, design, key):
        instance, pin = design.endpoint_pins[key]
        if instance is None:
            return [("port", pin, design.resolve(pin))]
        master, connections = design.netlist.instances[instance]
        kind = design.kinds[instance]
        if kind == "macro":
            name, offset, width = pin
            return [(instance, name, design.resolve(connections[name][offset]))]
        if key.endswith(":clock"):
            return [(instance, "CLK", design.resolve(connections["CLK"][0]))]
        if kind == "gate":
            return [(instance, "ENA", design.resolve(connections["ENA"][0]))]
        if key.endswith(":next"):
            cell = self.cells[master]
            data = cell.state.get("next_state") or cell.state.get("data_in")
            pins = [name for name in cell.inputs if re.search(rf"\b{name}\b", data) and name not in ("SE", "SI")]
            if pins != ["D"]:
                raise ConeError(f"{instance}: next state reads {pins}, only D is handled")
            return [(instance, "D", design.resolve(connections["D"][0]))]
        raise ConeError(f"endpoint {key} is not handled")

    # Nets of the database that stand for a literal: the one nearest its driver first
    def index_database(self):
        a = self.a
        self.by_literal = {}
        self.by_signature = {}
        for bit in a.drivers:
            literal = a.literal(bit)
            driver = a.drivers[bit]
            if driver[0] == "pin":
                name = driver[1]
                master = a.netlist.instances[name][0]
                if name.startswith("spare_") or name.startswith(("clkbuf", "clkload")):
                    continue
                rank = 1 if BUFFER.match(master) else 0
            else:
                rank = 0
            for table, key in ((self.by_literal, literal), (self.by_signature, self.graph.value(literal))):
                best = table.get(key)
                if best is None or rank < best[0]:
                    table[key] = (rank, bit)

    # Values of a logic cell's outputs from its input values, on the graph's patterns
    def evaluate(self, node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return self.graph.mask if node[1] else 0
        if kind == "not":
            return self.evaluate(node[1], values) ^ self.graph.mask
        left = self.evaluate(node[1], values)
        right = self.evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    # Rectification: a net of the database whose loads, moved to one net of the new
    # netlist, make changed endpoints equal and break none, on the random patterns. The
    # change then costs that net's cone instead of every endpoint's. The patched netlist is
    # proved against the new one in the check stage.
    def rectify_setup(self):
        a, b, graph = self.a, self.b, self.graph
        self.fixes = []
        # Inputs of database gates that an earlier fix moved: (gate, database net) to the
        # value of the fix's net, so that later fixes see the patched values
        self.overrides = {}
        self.fixed_bits = set()
        endpoint_net = {}
        for key in a.endpoints:
            if key.startswith("reg:") and (key.endswith(":clock") or ":kind:" in key):
                continue
            found = self.database_pin(key) if key in b.endpoints else None
            if found:
                endpoint_net.setdefault(a.resolve(found[1]), []).append(key)
        fanout = {}
        for name, (master, connections) in a.netlist.instances.items():
            if a.kinds[name] != "logic":
                continue
            for pin in self.cells[master].inputs:
                for bit in connections.get(pin, []):
                    fanout.setdefault(a.resolve(bit), []).append(name)
        self.endpoint_net = endpoint_net
        self.fanout = fanout
        self.value = {bit: graph.value(a.literal(bit)) for bit in a.drivers}
        self.wanted = {key: graph.value(b.endpoints[key]) for key in b.endpoints}

        # Gates that reach an endpoint which did not change keep their inputs
        changed = set(self.c.changed)
        kept = set()
        stack = [net for net, keys in endpoint_net.items() if any(key not in changed for key in keys)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = a.drivers.get(net)
            if driver and driver[0] == "pin" and a.kinds[driver[1]] == "logic":
                kept.add(driver[1])
                master, connections = a.netlist.instances[driver[1]]
                for pin in self.cells[master].inputs:
                    stack.extend(a.resolve(x) for x in connections.get(pin, []))
        self.kept = kept

    def a_cone(self, key):
        a = self.a
        nets = set()
        stack = [a.resolve(self.database_pin(key)[1])]
        while stack:
            bit = stack.pop()
            if bit in nets:
                continue
            nets.add(bit)
            driver = a.drivers.get(bit)
            if driver and driver[0] == "pin" and a.kinds[driver[1]] == "logic":
                master, connections = a.netlist.instances[driver[1]]
                for pin in self.cells[master].inputs:
                    stack.extend(a.resolve(x) for x in connections.get(pin, []))
        return nets

    def b_cone(self, key):
        b = self.b
        cone = set()
        stack = [b.resolve(x[2]) for x in self.endpoint_nets(b, key)]
        while stack:
            bit = stack.pop()
            if bit in cone:
                continue
            cone.add(bit)
            driver = b.drivers.get(bit)
            if driver and driver[0] == "pin" and b.kinds[driver[1]] == "logic":
                master, connections = b.netlist.instances[driver[1]]
                for pin in self.cells[master].inputs:
                    stack.extend(b.resolve(x) for x in connections.get(pin, []))
        return cone

    # Take a fix: its loads read the new net from now on
    def apply_fix(self, bit, loads, b_bit, polarity, fixed, new_value):
        self.value.update(self.cone_values(bit, new_value, loads, self.value, self.fanout))
        for name in loads:
            self.overrides[(name, bit)] = new_value
        self.fixed_bits.add(bit)
        self.fixes.append((bit, loads, b_bit, polarity, sorted(fixed)))
        self.c.changed = sorted(set(self.c.changed) - set(fixed))

    # Rounds of rectification. Candidates are tried in chunks, a database net with a few
    # candidates at most, until one holds in proof or none is left.
    #
    # A candidate need not mend its endpoints alone: a net of the new netlist that differs
    # from the database net only on patterns where an endpoint downstream is wrong may mend
    # part of them. With four fill buffer lines the read multiplexers take a select of two
    # bits, and no single select net mends a line bit: only the moves of both select trees
    # together mend the arrays' write data. Moves are ranked by the endpoints that they
    # improve, then by the pattern bits that they mend.
    #
    # Moves whose reached endpoints do not overlap cannot change each other's values, so a
    # round takes them all under one proof. A move that ABC refused is not tried again.
    def rectify(self, rounds=200, label="rectify", batch=64):
        a, b, graph = self.a, self.b, self.graph
        started = time.time()
        refused = getattr(self, "refused", set())
        self.refused = refused
        for round_number in range(rounds):
            changed = set(self.c.changed)
            if not changed:
                break
            a_cone = {key: self.a_cone(key) for key in changed}
            b_values = {}
            b_cone = {}
            for key in changed:
                b_cone[key] = self.b_cone(key)
                for bit in b_cone[key]:
                    if bit not in b_values:
                        b_values[bit] = graph.value(b.literal(bit))
            fixes_for = {}
            for key in changed:
                for bit in a_cone[key]:
                    if bit in self.fixed_bits:
                        continue
                    driver = a.drivers.get(bit)
                    if driver and driver[0] == "pin" and a.kinds[driver[1]] in ("logic", "register") \
                            and not driver[1].startswith("spare_"):
                        fixes_for.setdefault(bit, set()).add(key)

            # Candidates: whole mends first, then partial ones that flip the most
            candidates = []
            for bit, keys in fixes_for.items():
                loads = frozenset(name for name in self.fanout.get(bit, []) if name not in self.kept)
                if not loads:
                    continue
                needed = 0
                for key in keys:
                    needed |= self.value[a.resolve(self.database_pin(key)[1])] ^ self.wanted[key]
                if not needed:
                    continue
                required = (self.value[bit] ^ graph.mask) & needed
                pool = set()
                for key in keys:
                    pool |= b_cone[key]
                whole = []
                partial = []
                for b_bit in sorted(pool):
                    for polarity in (0, 1):
                        candidate = b_values[b_bit] ^ (graph.mask if polarity else 0)
                        if candidate & needed == required:
                            whole.append((-len(keys), bit, b_bit, polarity, loads))
                            continue
                        flips = candidate ^ self.value[bit]
                        if flips and not flips & ~needed:
                            partial.append((-bin(flips).count("1"), b_bit, polarity))
                whole.sort(key=lambda item: item[:4])
                partial.sort()
                candidates.extend(whole[:3])
                candidates.extend((-len(keys), bit, b_bit, polarity, loads) for _, b_bit, polarity in partial[:3])
            candidates = [entry for entry in candidates if entry[1:4] + (entry[4],) not in refused]
            candidates.sort(key=lambda item: item[:4])

            # Try in chunks until a move holds in proof
            taken = []
            tried_count = 0
            for start in range(0, len(candidates), 200):
                tried = []
                for _, bit, b_bit, polarity, loads in candidates[start:start + 200]:
                    new_value = b_values[b_bit] ^ (graph.mask if polarity else 0)
                    fixed, broken, reached, gain, improved = self.try_fix(
                        bit, new_value, loads, self.value, self.fanout, self.endpoint_net, self.wanted, changed)
                    tried_count += 1
                    if gain > 0 and not broken:
                        tried.append((-improved, -gain, bit, b_bit, polarity, loads, fixed, reached, new_value))
                tried.sort(key=lambda item: item[:5])
                # A move that improves one endpoint alone copies that endpoint's cone of the
                # new netlist, where a multiplexer in front of the old net (below) costs
                # one gate: with the answer's multiplexers in front of the raw line
                # register, the rounds after the line select's fixes each mended one of
                # the 512 registers, at 35 s a round
                tried = [entry for entry in tried if -entry[0] > 1]
                if not tried:
                    continue
                taken = self.take_batch(tried, changed, batch)
                if taken:
                    break
            if not taken:
                say(f"{label}: round {round_number}: none of {len(candidates)} candidates improves two endpoints "
                    f"and holds ({tried_count} tried), {len(changed)} changed endpoints left")
                break
            for bit, loads, b_bit, polarity, fixed, new_value, improved in taken:
                self.apply_fix(bit, loads, b_bit, polarity, fixed, new_value)
            bit, loads, b_bit, polarity, fixed, new_value, improved = taken[0]
            mended = sum(len(entry[4]) for entry in taken)
            say(f"{label}: round {round_number}: {len(taken)} moves, the first {len(loads)} loads of {bit} to "
                f"{'the inverse of ' if polarity else ''}{b_bit} of the new netlist ({improved} endpoints improved); "
                f"{mended} endpoints mended, {len(self.c.changed)} left ({tried_count} tried, "
                f"{time.time() - started:.0f} s)")

    # Moves of one round: the best, and after it each that reaches no endpoint of one taken
    # before, proved together. Since no two of them reach one endpoint, an endpoint left
    # open in proof blames one move: that move is refused and the rest proved again.
    def take_batch(self, tried, changed, batch):
        chosen = []
        covered = set()
        bits = set()
        for entry in tried:
            _, _, bit, b_bit, polarity, loads, fixed, reached, new_value = entry
            if reached & covered or bit in bits:
                continue
            chosen.append(entry)
            covered |= reached
            bits.add(bit)
            if len(chosen) >= batch:
                break
        for attempt in range(4):
            if not chosen:
                break
            fixed_all = set().union(*(entry[6] for entry in chosen))
            reached_all = set().union(*(entry[7] for entry in chosen))
            moves = [(entry[2], entry[5], entry[3], entry[4]) for entry in chosen]
            left = self.prove_fixes(moves, reached_all - (changed - fixed_all))
            if not left:
                return [(entry[2], entry[5], entry[3], entry[4], entry[6], entry[8], -entry[0]) for entry in chosen]
            blamed = [entry for entry in chosen if entry[7] & left]
            for entry in blamed:
                self.refused.add((entry[2], entry[3], entry[4], entry[5]))
            chosen = [entry for entry in chosen if not entry[7] & left]
        return []

    # Endpoint multiplexers: an endpoint whose new next state is the old one but where a
    # net of the new netlist selects another net of it becomes a multiplexer of the two in
    # front of its old net. It holds only where ABC proves it at sign-off's effort.
    def multiplex(self):
        a, b, graph = self.a, self.b, self.graph
        self.muxes = {}
        candidates = []
        # The old net's function with the fixes so far in place: a fix upstream of it
        # changes what the multiplexer's old input carries
        netlist, presets = self.fixed_netlist([entry[:4] for entry in self.fixes])
        patched = cones.Design(netlist, self.cells, self.graph, HELD, self.c.renames, EXCLUDED_OUTPUTS)
        patched.literals.update(presets)
        self.old_literal = {}
        for key in sorted(self.c.changed):
            found = self.database_pin(key) if (key.endswith(":next") or key.startswith("macro:")) else None
            if found is not None:
                a_bit = a.resolve(found[1])
                self.old_literal[a_bit] = patched.literal(a_bit)
        graph.simulate(self.c.words, 1, self.c.patterns)
        for key in sorted(self.c.changed):
            if not (key.endswith(":next") or key.startswith("macro:")):
                continue
            found = self.database_pin(key)
            if found is None:
                continue
            a_bit = a.resolve(found[1])
            old, new = graph.value(self.old_literal[a_bit]), graph.value(b.endpoints[key])
            differ = old ^ new
            cone = []
            stack = [b.resolve(x[2]) for x in self.endpoint_nets(b, key)]
            seen = set()
            while stack and len(cone) < 400:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                cone.append(bit)
                driver = b.drivers.get(bit)
                if driver and driver[0] == "pin" and b.kinds[driver[1]] == "logic":
                    master, connections = b.netlist.instances[driver[1]]
                    for pin in self.cells[master].inputs:
                        stack.extend(b.resolve(x) for x in connections.get(pin, []))
            values = {bit: graph.value(b.literal(bit)) for bit in cone}
            cone.sort(key=lambda bit: (self.build_cost(bit), bit))
            best = None
            for select in cone:
                select_cost = self.build_cost(select)
                if best is not None and select_cost >= best[0]:
                    break
                for polarity in (0, 1):
                    chosen = values[select] ^ (graph.mask if polarity else 0)
                    if differ & ~chosen or not chosen:
                        continue
                    # A constant under the select needs no data net: the raw syndromes
                    # take 0 while the answer stands, an AND gate in front of the old net
                    for constant in (0, 1):
                        if (new ^ (graph.mask if constant else 0)) & chosen == 0:
                            if best is None or select_cost < best[0]:
                                best = (select_cost, select, polarity, str(constant), 0)
                    if best is not None and best[1] == select and best[3] in ("0", "1"):
                        continue
                    for data in cone:
                        if data == select or values[data] == new:
                            continue
                        cost = select_cost + self.build_cost(data)
                        if best is not None and cost >= best[0]:
                            break
                        if (values[data] ^ new) & chosen == 0:
                            best = (cost, select, polarity, data, 0)
                            break
                        if (values[data] ^ new ^ graph.mask) & chosen == 0 and values[data] != new ^ graph.mask:
                            best = (cost + 1, select, polarity, data, 1)
                            break
            if best is None:
                continue
            _, select, polarity, data, inverted = best
            s_literal = b.literal(select) ^ polarity
            mux = graph.disjoin(graph.conjoin(s_literal, b.literal(data) ^ inverted),
                                graph.conjoin(s_literal ^ 1, self.old_literal[a_bit]))
            candidates.append((key, mux, b.endpoints[key], (a_bit, select, polarity, data, inverted)))
            if os.environ.get("PLAN_DEBUG"):
                say(f"candidate {key}: {best}")
        if not candidates:
            return
        proved, left = cones.prove_pairs(graph, [(key, mux, new) for key, mux, new, _ in candidates], self.c.work,
                                         "multiplexers")
        for key, mux, new, entry in candidates:
            if key in proved:
                self.muxes[key] = entry
        self.c.changed = sorted(set(self.c.changed) - set(self.muxes))
        say(f"multiplex: {len(self.muxes)} endpoints take a multiplexer in front of their old net, "
            f"{len(self.c.changed)} changed endpoints left")

    # An endpoint multiplexer whose old net also feeds other changed cones (the line read
    # from the data array feeds both the raw line register and the check-bit trees) takes
    # every load of that net instead of the endpoint's pin alone, so that those cones see
    # the new line too and their own gates stay in place.
    def promote_multiplexers(self):
        a, b, graph = self.a, self.b, self.graph
        selects = {}
        promoted = 0
        self.promoted_old = {}
        self.pending_promotions = []
        for key, (a_bit, select, polarity, data, inverted) in sorted(self.muxes.items()):
            reference, old_net = self.database_pin(key)
            if a.resolve(old_net) != a_bit or a_bit in self.fixed_bits:
                continue
            own = reference[1] if reference[0] == "pin" else None
            others = [name for name in self.fanout.get(a_bit, []) if name not in self.kept and name != own]
            if not others:
                continue
            if (select, polarity) not in selects:
                index = len(selects)
                inverted_select = f"eco_netmux_select_{index}_n"
                plain = select
                if polarity:
                    plain, inverted_select = f"eco_netmux_select_{index}", select
                    made = plain
                else:
                    made = inverted_select
                b.netlist.instances[f"eco_netmux_invert_{index}"] = ("INVx2_ASAP7_75t_R",
                                                                     {"A": [select], "Y": [made]})
                b.drivers[made] = ("pin", f"eco_netmux_invert_{index}", "Y", 0, 1)
                b.kinds[f"eco_netmux_invert_{index}"] = "logic"
                selects[(select, polarity)] = (plain, inverted_select)
            plain, inverted_select = selects[(select, polarity)]
            name = f"eco_netmux_{promoted}"
            if inverted:
                b.netlist.instances[f"{name}_invert"] = ("INVx1_ASAP7_75t_R", {"A": [data], "Y": [f"{name}_data"]})
                b.drivers[f"{name}_data"] = ("pin", f"{name}_invert", "Y", 0, 1)
                b.kinds[f"{name}_invert"] = "logic"
                data = f"{name}_data"
            old = f"{name}_old"
            out = f"{name}_y"
            self.multiplexer_gate(name, plain, inverted_select, data, old, out)
            self.preset[old] = a_bit
            b.literals[old] = self.old_literal[a_bit]
            b.literal(out)
            loads = frozenset(others + ([own] if own else []))
            self.pending_promotions.append((key, a_bit, loads, out, (select, polarity)))
            promoted += 1
        if not promoted:
            say("promote: no endpoint multiplexer feeds other changed cones")
            return
        self.graph.simulate(self.c.words, 1, self.c.patterns)

        # Promotions stand by select, the multiplexers of one select together, and only
        # where they mend other endpoints and leave every endpoint that stood standing. A
        # check-bit tree mends only once every line under it is moved, so one multiplexer
        # alone shows nothing. With the answer's multiplexers behind the check-bit
        # decoders, the decoders' inputs keep the line read from the arrays, and moving
        # them onto the line's multiplexers mends nothing.
        groups = {}
        for entry in self.pending_promotions:
            groups.setdefault(entry[4], []).append(entry)
        self.promoted_value = {}
        taken = 0
        refused = 0
        mended_total = 0
        for select_key, entries in sorted(groups.items(), key=lambda item: str(item[0])):
            own = {entry[0] for entry in entries}
            saved = (dict(self.value), dict(self.overrides), set(self.fixed_bits), list(self.fixes),
                     list(self.c.changed), dict(self.muxes))
            before = self.standing() - own
            for key, a_bit, loads, out, _ in entries:
                del self.muxes[key]
                self.apply_fix(a_bit, loads, out, 0, [key], graph.value(b.literal(out)))
            after = self.standing() - own
            if before - after or not after - before:
                self.value, self.overrides, self.fixed_bits, self.fixes, self.c.changed, self.muxes = saved
                refused += len(entries)
                continue
            taken += len(entries)
            mended_total += len(after - before)
            for key, a_bit, loads, out, _ in entries:
                self.promoted_value.setdefault(graph.value(b.literal(out)), out)
                self.promoted_old[out] = a_bit
        self.pending_promotions = []
        say(f"promote: {taken} endpoint multiplexers take every load of their old net ({mended_total} other "
            f"endpoints mended), {refused} of {promoted} could but would mend nothing or break an endpoint, "
            f"{len(self.muxes)} stay at their endpoint")

    # Endpoints that stand: a changed one equal to the new netlist on the patterns, a
    # multiplexed one equal wherever its select keeps the old net, any other equal
    def standing(self):
        b, graph = self.b, self.graph
        good = set()
        for net, keys in self.endpoint_net.items():
            for key in keys:
                entry = self.muxes.get(key)
                difference = self.value[net] ^ self.wanted[key]
                if entry is not None:
                    chosen = graph.value(b.literal(entry[1])) ^ (graph.mask if entry[2] else 0)
                    if not difference & ~chosen:
                        good.add(key)
                elif not difference:
                    good.add(key)
        return good

    # Gates of the new netlist that building a net takes, counted down to nets that the
    # database already has
    def build_cost(self, bit):
        if not hasattr(self, "costs"):
            self.costs = {}
        cost = self.costs.get(bit)
        if cost is not None:
            return cost
        b = self.b
        driver = b.drivers.get(bit)
        if driver is None or driver[0] == "port" or b.kinds[driver[1]] != "logic" \
                or b.literal(bit) in self.by_literal:
            cost = 0
        else:
            self.costs[bit] = 10000
            master, connections = b.netlist.instances[driver[1]]
            cost = 1
            for pin in self.cells[master].inputs:
                for source in connections.get(pin, []):
                    cost = min(10000, cost + self.build_cost(b.resolve(source)))
        self.costs[bit] = cost
        return cost

    # One multiplexer gate in the new netlist: an AO22 of the select's two polarities, or
    # an AND (data 0) or OR (data 1) of the old net with one polarity of the select
    def multiplexer_gate(self, name, plain, inverted_select, data, old, out):
        b = self.b
        if data == "0":
            gate = ("AND2x2_ASAP7_75t_R", {"A": [inverted_select], "B": [old], "Y": [out]})
        elif data == "1":
            gate = ("OR2x2_ASAP7_75t_R", {"A": [plain], "B": [old], "Y": [out]})
        else:
            gate = ("AO22x1_ASAP7_75t_R", {"A1": [plain], "A2": [data], "B1": [inverted_select], "B2": [old],
                                           "Y": [out]})
        b.netlist.instances[name] = gate
        b.drivers[out] = ("pin", name, "Y", 0, 1)
        b.kinds[name] = "logic"

    # Gates of the multiplexers, as cells of the new netlist, so that the walk builds them
    def add_multiplexers(self):
        b = self.b
        self.fix_targets = []
        for number, (bit, loads, b_bit, polarity, fixed) in enumerate(self.fixes):
            # A fix feeds the database's own loads, often the root of a held buffer tree:
            # the new netlist's buffers in front of its net are left out, so that the fix's
            # gate drives those loads directly and the repair buffers what it must
            while True:
                driver = b.drivers.get(b_bit)
                if not driver or driver[0] != "pin" or b.kinds.get(driver[1]) != "logic":
                    break
                master, connections = b.netlist.instances[driver[1]]
                if not BUFFER.match(master) or not connections.get("A"):
                    break
                b_bit = b.resolve(connections["A"][0])
            target = b_bit
            if polarity:
                target = f"eco_fix_{number}_n"
                b.netlist.instances[f"eco_fix_invert_{number}"] = ("INVx2_ASAP7_75t_R", {"A": [b_bit], "Y": [target]})
                b.drivers[target] = ("pin", f"eco_fix_invert_{number}", "Y", 0, 1)
                b.kinds[f"eco_fix_invert_{number}"] = "logic"
            self.fix_targets.append((bit, loads, target))
        selects = {}
        for key, (a_bit, select, polarity, data, data_inverted) in sorted(self.muxes.items()):
            index = len(selects)
            if (select, polarity) not in selects:
                inverted = f"eco_mux_select_{index}_n"
                plain = select
                if polarity:
                    plain, inverted = f"eco_mux_select_{index}", select
                    b.netlist.instances[f"eco_mux_invert_{index}"] = ("INVx2_ASAP7_75t_R", {"A": [select], "Y": [plain]})
                    b.drivers[plain] = ("pin", f"eco_mux_invert_{index}", "Y", 0, 1)
                    b.kinds[f"eco_mux_invert_{index}"] = "logic"
                else:
                    b.netlist.instances[f"eco_mux_invert_{index}"] = ("INVx2_ASAP7_75t_R", {"A": [select], "Y": [inverted]})
                    b.drivers[inverted] = ("pin", f"eco_mux_invert_{index}", "Y", 0, 1)
                    b.kinds[f"eco_mux_invert_{index}"] = "logic"
                selects[(select, polarity)] = (plain, inverted)
            plain, inverted = selects[(select, polarity)]
            name = f"eco_mux_{len(self.mux_targets)}"
            if data_inverted:
                b.netlist.instances[f"{name}_invert"] = ("INVx1_ASAP7_75t_R", {"A": [data], "Y": [f"{name}_data"]})
                b.drivers[f"{name}_data"] = ("pin", f"{name}_invert", "Y", 0, 1)
                b.kinds[f"{name}_invert"] = "logic"
                data = f"{name}_data"
            old = f"{name}_old"
            out = f"{name}_y"
            self.multiplexer_gate(name, plain, inverted, data, old, out)
            self.preset[old] = a_bit
            b.literals[old] = self.old_literal[a_bit]
            self.mux_targets[key] = out
        for bit in list(self.mux_targets.values()):
            b.literal(bit)
        self.graph.simulate(self.c.words, 1, self.c.patterns)

    def cone_values(self, bit, new_value, loads, value, fanout):
        a = self.a
        updated = {}
        order = []
        stack = []
        reached = set()
        loads = [name for name in loads if a.kinds[name] == "logic"]
        load_set = set(loads)
        for name in loads:
            reached.add(name)
            order.append(name)
        stack.extend(loads)
        while stack:
            name = stack.pop()
            master, connections = a.netlist.instances[name]
            for pin in self.cells[master].outputs:
                for out in connections.get(pin, []):
                    for reader in fanout.get(a.resolve(out), []):
                        if reader not in reached:
                            reached.add(reader)
                            order.append(reader)
                            stack.append(reader)
        order.sort(key=lambda name: self.level[name])
        for name in order:
            master, connections = a.netlist.instances[name]
            cell = self.cells[master]
            inputs = {}
            for pin in cell.inputs:
                if not connections.get(pin):
                    continue
                net = a.resolve(connections[pin][0])
                if net == bit and name in load_set:
                    inputs[pin] = new_value
                elif (name, net) in self.overrides:
                    inputs[pin] = self.overrides[(name, net)]
                else:
                    inputs[pin] = updated.get(net, value[net])
            for pin, function in cell.outputs.items():
                for out in connections.get(pin, []):
                    updated[a.resolve(out)] = self.evaluate(cones.parse_cached(function), inputs)
        return updated

    # Values after a move: endpoints mended, broken, reached and improved, and the pattern
    # bits mended over the changed endpoints
    def try_fix(self, bit, new_value, loads, value, fanout, endpoint_net, wanted, changed):
        updated = self.cone_values(bit, new_value, loads, value, fanout)
        fixed, broken, reached = set(), set(), set()
        gain = 0
        improved = 0
        for net, result in updated.items():
            for key in endpoint_net.get(net, []):
                reached.add(key)
                equal = result == wanted[key]
                if key in changed:
                    before = bin(value[net] ^ wanted[key]).count("1")
                    after = bin(result ^ wanted[key]).count("1")
                    gain += before - after
                    improved += after < before
                    if after > before:
                        broken.add(key)
                    if equal:
                        fixed.add(key)
                elif not equal:
                    broken.add(key)
        return fixed, broken, reached, gain, improved

    # The database's netlist with the loads of each fix moved onto a net of its own
    def fixed_netlist(self, fixes):
        netlist = self.a.netlist.copy("fixed netlist")
        presets = {}
        for number, (bit, loads, b_bit, polarity) in enumerate(fixes):
            net = f"eco_fix_{number}"
            presets[net] = self.b.literal(b_bit) ^ polarity
            for name in loads:
                master, connections = netlist.instances[name]
                for pin in self.cells[master].inputs:
                    connections[pin] = [net if self.a.resolve(x) == bit else x for x in connections.get(pin, [])]
        return netlist, presets

    # A fix stands once ABC proves, at sign-off's effort, every endpoint that it reaches
    # equal to the new netlist's, with the fixes before it in place. Returns the endpoints
    # left open.
    def prove_fixes(self, moves, reached):
        b = self.b
        netlist, presets = self.fixed_netlist([entry[:4] for entry in self.fixes] + list(moves))
        design = cones.Design(netlist, self.cells, self.graph, HELD, self.c.renames, EXCLUDED_OUTPUTS)
        design.literals.update(presets)
        design.collect_endpoints()
        pairs = [(key, design.endpoints[key], b.endpoints[key]) for key in sorted(reached)]
        self.attempts = getattr(self, "attempts", 0) + 1
        proved, left = cones.prove_pairs(self.graph, pairs, self.c.work, f"fix{self.attempts}")
        if left:
            first = moves[0]
            say(f"rectify: {len(moves)} moves from {first[0]} to {first[2]} hold on the patterns but not in proof "
                f"at {left[0][0]} and {len(left) - 1} more endpoints")
        return {key for key, _ in left}

    # Debugging aid (PLAN_CHECK_FIXES): the database with every fix so far in place, against
    # the new netlist, on every endpoint that no longer counts as changed
    def check_fixes(self, label):
        if not os.environ.get("PLAN_CHECK_FIXES"):
            return
        netlist, presets = self.fixed_netlist([entry[:4] for entry in self.fixes])
        design = cones.Design(netlist, self.cells, self.graph, HELD, self.c.renames, EXCLUDED_OUTPUTS)
        design.literals.update(presets)
        design.collect_endpoints()
        skip = set(self.c.changed) | set(self.muxes) | set(self.c.hard) | set(self.c.new)
        pairs = [(key, design.endpoints[key], self.b.endpoints[key]) for key in sorted(self.b.endpoints)
                 if key in design.endpoints and key not in skip and ":kind:" not in key]
        proved, left = cones.prove_pairs(self.graph, pairs, self.c.work, f"check_{label}")
        say(f"check {label}: {len(proved)} of {len(pairs)} endpoints equal, open: {[key for key, _ in left[:6]]}")

    # Database nets whose function the fixes change: every net after a moved pin. The walk
    # takes none of them for a net of the new netlist, whose literal is the database's
    # function before the fixes.
    def find_touched(self):
        a = self.a
        touched = set()
        stack = [name for entry in self.fixes for name in entry[1]]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen or a.kinds.get(name) != "logic":
                continue
            seen.add(name)
            master, connections = a.netlist.instances[name]
            for pin in self.cells[master].outputs:
                for out in connections.get(pin, []):
                    bit = a.resolve(out)
                    touched.add(bit)
                    stack.extend(self.fanout.get(bit, []))
        self.touched = touched
        say(f"{len(touched)} database nets carry a function that the fixes change")

    # Database nets that the fixes change, by their function with the fixes in place: the
    # fill buffer's read multiplexers under the registered line select carry the new
    # netlist's line, so a cone of the new netlist can take them instead of a copy (the
    # answer's 512 data multiplexers read that line)
    def index_fixed(self):
        if getattr(self, "fixed_index_of", None) == len(self.fixes):
            return
        a = self.a
        netlist, presets = self.fixed_netlist([entry[:4] for entry in self.fixes])
        patched = cones.Design(netlist, self.cells, self.graph, HELD, self.c.renames, EXCLUDED_OUTPUTS)
        patched.literals.update(presets)
        self.patched_literal = {}
        for bit in sorted(self.touched):
            if bit in a.drivers and a.drivers[bit][0] == "pin" and not a.drivers[bit][1].startswith("spare_"):
                self.patched_literal[bit] = patched.literal(bit)
        self.graph.simulate(self.c.words, 1, self.c.patterns)
        self.by_fixed = {}
        for bit, literal in self.patched_literal.items():
            master = a.netlist.instances[a.drivers[bit][1]][0]
            rank = 1 if BUFFER.match(master) else 0
            key = self.graph.value(literal)
            best = self.by_fixed.get(key)
            if best is None or rank < best[0]:
                self.by_fixed[key] = (rank, bit)
        self.fixed_index_of = len(self.fixes)
        say(f"{len(self.by_fixed)} functions of changed database nets indexed with the fixes in place")

    def levelize(self):
        a = self.a
        self.level = {}

        def level(name):
            if name in self.level:
                return self.level[name]
            self.level[name] = 0
            master, connections = a.netlist.instances[name]
            deepest = 0
            for pin in self.cells[master].inputs:
                for bit in connections.get(pin, []):
                    driver = a.drivers.get(a.resolve(bit))
                    if driver and driver[0] == "pin" and a.kinds[driver[1]] == "logic":
                        deepest = max(deepest, level(driver[1]) + 1)
            self.level[name] = deepest
            return deepest

        sys.setrecursionlimit(100000)
        for name in a.netlist.instances:
            if a.kinds[name] == "logic":
                level(name)

    # Gates of the new netlist to build, from the target endpoints back to nets that the
    # database already has. A functional match counts only when ABC proves it at the
    # effort that sign-off's equivalence check spends, so that the patched netlist stays
    # provable against the new one.
    def cones(self):
        self.find_touched()
        self.index_fixed()
        targets = self.targets()
        easy = set()
        failed = set()
        for attempt in range(20):
            boundary, gates, candidates = self.walk(targets, easy, failed)
            pairs = []
            for candidate in sorted(candidates):
                if candidate[0] == "alias":
                    pairs.append((candidate, self.b.literal(candidate[1]), self.b.literal(candidate[2])))
                elif candidate[0] == "fixed":
                    pairs.append((candidate, self.patched_literal[candidate[1]], self.b.literal(candidate[2])))
                else:
                    pairs.append((candidate, self.a.literal(candidate[0]), self.b.literal(candidate[1])))
            if not pairs:
                looping = self.fix_loops(boundary, gates)
                if not looping:
                    break
                self.looping |= looping
                say(f"boundary round {attempt}: {len(looping)} changed database nets taken by the fixes' cones "
                    f"close loops through the fixes, built anew")
                continue
            proved, left = cones.prove_pairs(self.graph, pairs, self.c.work, f"boundary{attempt}")
            easy |= proved
            failed |= {key for key, _ in left}
            say(f"boundary round {attempt}: {len(gates)} gates, {len(pairs)} functional matches tried, "
                f"{len(proved)} proved at sign-off's effort")
        self.boundary, self.gates = boundary, gates
        return boundary, gates

    # Database nets that the fixes change and that close a loop: a fix whose cone takes a
    # net downstream of another fix's loads depends on that fix, and a cycle of such
    # dependencies is a combinational loop of the patched netlist. The database's own
    # fan-out stands for the patched one, which can only drop paths.
    def fix_loops(self, boundary, gates):
        a, b = self.a, self.b
        owners = {}
        for index, (database_bit, loads, target) in enumerate(self.fix_targets):
            for net in self.downstream(loads):
                owners.setdefault(net, set()).add(index)
        depends = {}
        taken = {}
        for index, (database_bit, loads, target) in enumerate(self.fix_targets):
            seen = set()
            stack = [target]
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                entry = boundary.get(bit)
                if entry is not None:
                    if entry[0] == "alias":
                        stack.append(entry[1])
                    elif entry[0] == "net":
                        net = a.resolve(entry[1])
                        for other in owners.get(net, ()):
                            depends.setdefault(index, set()).add(other)
                            taken.setdefault((other, index), set()).add(net)
                    continue
                driver = b.drivers.get(bit)
                if driver and driver[0] == "pin" and driver[1] in gates:
                    master, connections = b.netlist.instances[driver[1]]
                    for pin in self.cells[master].inputs:
                        stack.extend(b.resolve(x) for x in connections.get(pin, []))
        looping = set()
        for component in strongly_connected(depends):
            if len(component) == 1:
                index = next(iter(component))
                if index not in depends.get(index, ()):
                    continue
            for index in component:
                for other in depends.get(index, ()):
                    if other in component:
                        looping |= taken[(other, index)] & self.fix_taken
        if looping <= self.looping and any(len(component) > 1 or next(iter(component)) in depends.get(
                next(iter(component)), ()) for component in strongly_connected(depends)):
            raise ConeError("the fixes' cones close a loop that no changed database net of theirs explains")
        return looping - self.looping

    def downstream(self, loads):
        a = self.a
        nets = set()
        stack = list(loads)
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen or a.kinds.get(name) != "logic":
                continue
            seen.add(name)
            master, connections = a.netlist.instances[name]
            for pin in self.cells[master].outputs:
                for out in connections.get(pin, []):
                    bit = a.resolve(out)
                    nets.add(bit)
                    stack.extend(self.fanout.get(bit, []))
        return nets

    # Cones of endpoints that are hard to prove take no functional match, so that they
    # come out with the new netlist's structure down to nets that both netlists share
    def walk(self, targets, easy, failed):
        b = self.b
        boundary = {}
        gates = {}
        candidates = set()
        self.fix_taken = set()
        self.target_nets = {}
        strict_stack = []
        stack = []
        hard = set(self.c.hard)
        # An endpoint multiplexer whose old input cannot be proved equal to the new
        # netlist's cone (an XOR tree of the check bits grouped otherwise) gives way to
        # the new netlist's structure, like any endpoint that is hard to prove
        for key in targets:
            if key in self.mux_targets and key not in hard:
                continue
            for instance, pin, bit in self.endpoint_nets(b, key):
                self.target_nets[key] = bit
                (strict_stack if key in hard else stack).append(bit)
        for key, bit in self.mux_targets.items():
            if key in hard:
                continue
            self.target_nets[key] = bit
            stack.append(bit)
        # A fix's cone feeds database loads. It takes a net that the fixes change only
        # by its function with the fixes in place (the read multiplexers under the new
        # line select carry the line that the data lines' multiplexers want), and only
        # where fix_loops finds no loop through it. It is walked before the endpoints'
        # cones.
        fix_stack = [target for database_bit, loads, target in self.fix_targets]
        seen = set()
        for strict, pending in ((True, strict_stack), ("fix", fix_stack), (False, stack)):
            while pending:
                bit = pending.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit in self.preset:
                    boundary[bit] = ("net", self.preset[bit])
                    continue
                driver = b.drivers.get(bit)
                if driver is None:
                    raise ConeError(f"net {bit} of the new netlist has no driver")
                if driver[0] == "port" or b.kinds[driver[1]] != "logic":
                    boundary[bit] = ("cut", driver)
                    continue
                # A net of the new netlist that equals a promoted multiplexer's output
                # is taken from that multiplexer once ABC proves them equal. A cone that
                # feeds database loads takes it only where the multiplexer's old net lies
                # downstream of no fix: the scheduler's s1_fill multiplexer, whose old net
                # follows the loads of the s1_index[1] multiplexer, fed that multiplexer's
                # select and closed a loop through both.
                alias = getattr(self, "promoted_value", {}).get(self.graph.value(b.literal(bit)))
                if alias is not None and strict is not False and self.promoted_old.get(alias) in self.touched:
                    alias = None
                if alias is not None and alias != bit:
                    pair = ("alias", alias, bit)
                    if pair in easy:
                        boundary[bit] = ("alias", alias)
                        pending.append(alias)
                        continue
                    if pair not in failed:
                        candidates.add(pair)
                found = self.by_literal.get(b.literal(bit))
                if found and found[1] not in self.touched:
                    boundary[bit] = ("net", found[1])
                    continue
                signature = None if strict is True else self.by_signature.get(self.graph.value(b.literal(bit)))
                if signature and signature[1] in self.touched:
                    signature = None
                if signature:
                    pair = (signature[1], bit)
                    if pair in easy:
                        boundary[bit] = ("net", signature[1])
                        continue
                    if pair not in failed:
                        candidates.add(pair)
                fixed = None if strict is True else self.by_fixed.get(self.graph.value(b.literal(bit)))
                if fixed and strict == "fix" and fixed[1] in self.looping:
                    fixed = None
                if fixed:
                    pair = ("fixed", fixed[1], bit)
                    if pair in easy:
                        boundary[bit] = ("net", fixed[1])
                        if strict == "fix":
                            self.fix_taken.add(fixed[1])
                        continue
                    if pair not in failed:
                        candidates.add(pair)
                name = driver[1]
                master, connections = b.netlist.instances[name]
                gates[name] = master
                for pin in self.cells[master].inputs:
                    for source in connections.get(pin, []):
                        pending.append(b.resolve(source))
        return boundary, gates, candidates

    # Database pins that the target endpoints now take their value on. A chain of
    # buffers that serves only that pin (hold buffers) is kept: its first input is moved.
    def database_pin(self, key):
        a = self.a
        instance, pin = a.endpoint_pins.get(key, (None, None))
        if key.startswith("reg:") and key not in a.endpoints:
            return None
        if instance is None:
            if not key.startswith("port:"):
                raise ConeError(f"endpoint {key} has no place in the database")
            bit = key[len("port:"):]
            reference = ("port", bit)
            net = bit
        else:
            master, connections = a.netlist.instances[instance]
            if a.kinds[instance] == "macro":
                name, offset, width = pin
                net = connections[name][offset]
                reference = ("pin", instance, name, offset, width)
            else:
                name = "ENA" if a.kinds[instance] == "gate" else "D"
                net = connections[name][0]
                reference = ("pin", instance, name, 0, 1)
        while True:
            driver = a.drivers.get(net)
            loads = a.loads.get(net, [])
            if driver is None or driver[0] != "pin" or len(loads) != 1:
                break
            master, connections = a.netlist.instances[driver[1]]
            if not BUFFER.match(master) or a.kinds[driver[1]] != "logic":
                break
            reference = ("pin", driver[1], "A", 0, 1)
            net = connections["A"][0]
        return reference, net

    # Logic gates of the database that no endpoint reads once the targets are moved
    def live_gates(self, moved, roots):
        a = self.a
        live = set()
        stack = list(roots)
        for name, (master, connections) in a.netlist.instances.items():
            kind = a.kinds[name]
            if kind in ("register", "gate", "macro"):
                cell = self.cells[master]
                for pin in cell.inputs:
                    for offset, bit in enumerate(connections.get(pin, [])):
                        if (name, pin, offset) not in moved:
                            stack.append(bit)
        for port, direction in a.netlist.ports.items():
            if direction == "output":
                for bit in a.netlist.range_bits(port):
                    if ("port", bit) not in moved:
                        stack.append(bit)
        seen = set()
        while stack:
            bit = a.resolve(stack.pop())
            if bit in seen:
                continue
            seen.add(bit)
            driver = a.drivers.get(bit)
            if driver is None or driver[0] != "pin":
                continue
            name = driver[1]
            if a.kinds[name] not in ("logic", "tie") or name in live:
                continue
            live.add(name)
            master, connections = a.netlist.instances[name]
            for pin in self.cells[master].inputs:
                if (name, pin, 0) not in moved:
                    stack.extend(connections.get(pin, []))
        return live

    def plan(self):
        a, b = self.a, self.b
        # The new netlist's buffers are kept: they carry its fanout
        alias = {}

        def source(bit):
            return b.resolve(bit)

        new_registers = sorted({key.split(":")[1] for key in self.c.new if key.startswith("reg:")})
        # Endpoints moved in the database
        moved = {}
        for key in self.targets():
            if key.split(":")[1] in new_registers:
                continue
            found = self.database_pin(key)
            if found is None:
                raise ConeError(f"endpoint {key} has no pin in the database")
            reference, old_net = found
            target = source(self.target_nets[key])
            if reference[0] == "port":
                moved[("port", reference[1])] = target
            else:
                moved[(reference[1], reference[2], reference[3])] = target
        for database_bit, loads, target in self.fix_targets:
            for name in loads:
                master, connections = a.netlist.instances[name]
                for pin in self.cells[master].inputs:
                    for offset, bit in enumerate(connections.get(pin, [])):
                        if a.resolve(bit) == database_bit:
                            moved.setdefault((name, pin, offset), source(target))
        roots = [self.boundary[bit][1] for bit in self.boundary if self.boundary[bit][0] == "net"]
        live_before = self.live_gates({}, [])
        live_after = self.live_gates(moved, roots)
        dead = sorted(live_before - live_after)
        # A gate that falls dead keeps its pins: a fix's move on it is dropped
        dead_set = set(dead)
        moved = {key: target for key, target in moved.items() if key[0] == "port" or key[0] not in dead_set}
        say(f"{len(moved)} database pins move to new sources; {len(dead)} database gates fall dead")
        self.moved, self.dead, self.alias, self.source = moved, dead, alias, source
        self.new_registers = new_registers


    # Where each net of the patch comes from in the database
    def implementation(self, bit):
        a, b = self.a, self.b
        bit = self.source(bit)
        if bit in self.gate_outputs:
            return ("new", self.net_names[bit])
        entry = self.boundary.get(bit)
        if entry is not None and entry[0] == "alias":
            return self.implementation(entry[1])
        if entry is None:
            raise ConeError(f"net {bit} of the new netlist is neither built nor found in the database")
        if entry[0] == "net":
            driver = a.drivers[a.resolve(entry[1])]
            if driver[0] == "port":
                return ("port", driver[1])
            _, name, pin, offset, width = driver
            return ("drv", name, a.pin_label(name, pin, offset, width))
        driver = entry[1]
        if driver[0] == "port":
            if driver[1] not in a.drivers or a.drivers[driver[1]][0] != "port":
                raise ConeError(f"input {driver[1]} of the new netlist is no input of the database")
            return ("port", driver[1])
        _, name, pin, offset, width = driver
        if b.kinds[name] in ("register", "gate"):
            if name in self.new_registers:
                return ("new", self.net_names[bit])
            original = a.registers.get(name)
            if original is None:
                raise ConeError(f"register {name} of the new netlist has no partner in the database")
            a_master = a.netlist.instances[original][0]
            b_master = b.netlist.instances[name][0]
            if self.cells[a_master].outputs.get(pin) != self.cells[b_master].outputs.get(pin):
                raise ConeError(f"{original}/{pin} ({a_master}) differs from {name}/{pin} ({b_master})")
            return ("drv", original, pin)
        if name not in a.netlist.instances:
            raise ConeError(f"macro {name} of the new netlist is not in the database")
        return ("drv", name, b.pin_label(name, pin, offset, width))

    def position(self, reference, places):
        if reference[0] == "drv":
            return self.placement.at(reference[1])
        if reference[0] == "port":
            return self.placement.ports[reference[1]]
        return places.get(reference[1])

    # Place every gate of the patch at the mean of what it connects to, then give it the
    # nearest free cell of its function within reach: a database gate that the patch frees,
    # or a spare. The rest are new cells at their places.
    def assign(self):
        a, b = self.a, self.b
        used_names = set(a.drivers) | set(a.netlist.instances)
        self.gate_outputs = {}
        self.net_names = {}

        def fresh(name):
            base = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
            candidate = base
            count = 0
            while candidate in used_names:
                count += 1
                candidate = f"{base}_{count}"
            used_names.add(candidate)
            return candidate

        for name in sorted(self.gates):
            master, connections = b.netlist.instances[name]
            for pin, function in self.cells[master].outputs.items():
                for bit in connections.get(pin, []):
                    bit = b.resolve(bit)
                    self.gate_outputs[bit] = (name, pin)
                    self.net_names[bit] = fresh(bit)
        for register in self.new_registers:
            master, connections = b.netlist.instances[b.registers[register]]
            for pin in self.cells[master].outputs:
                for bit in connections.get(pin, []):
                    self.net_names[b.resolve(bit)] = fresh(bit)

        # Inputs of each gate and new register, and the database pins that each net reaches
        inputs = {}
        for name in self.gates:
            master, connections = b.netlist.instances[name]
            inputs[name] = {pin: self.implementation(connections[pin][0]) for pin in self.cells[master].inputs
                            if connections.get(pin)}
        self.register_inputs = {}
        for register in self.new_registers:
            instance = b.registers[register]
            master, connections = b.netlist.instances[instance]
            self.register_inputs[register] = {pin: self.implementation(connections[pin][0])
                                              for pin in self.cells[master].inputs if pin != "CLK"}
        self.inputs = inputs
        readers = {}
        for name, pins in list(inputs.items()) + list(self.register_inputs.items()):
            for reference in pins.values():
                if reference[0] == "new":
                    readers.setdefault(reference[1], []).append(("gate", name))
        self.moves = {}
        for key, target in self.moved.items():
            reference = self.implementation(target)
            self.moves[key] = reference
            if reference[0] == "new":
                anchor = ("port", key[1]) if key[0] == "port" else ("drv", key[0], key[1])
                readers.setdefault(reference[1], []).append(("pin", anchor))
        drivers_of = {}
        for bit, (name, pin) in self.gate_outputs.items():
            drivers_of[self.net_names[bit]] = name
        for register in self.new_registers:
            master, connections = b.netlist.instances[b.registers[register]]
            for pin in self.cells[master].outputs:
                for bit in connections.get(pin, []):
                    drivers_of[self.net_names[b.resolve(bit)]] = register

        # Relax the places of gates and new registers
        movable = sorted(self.gates) + list(self.new_registers)
        places = {}
        outputs_of = {}
        for net, driver in drivers_of.items():
            outputs_of.setdefault(driver, []).append(net)
        center = self.placement.center
        for name in movable:
            places[name] = center
        for _ in range(60):
            for name in movable:
                points = []
                for reference in (inputs.get(name) or self.register_inputs.get(name, {})).values():
                    if reference[0] == "new":
                        points.append(places[drivers_of[reference[1]]])
                    else:
                        points.append(self.position(reference, places))
                for net in outputs_of.get(name, []):
                    for kind, reader in readers.get(net, []):
                        points.append(places[reader] if kind == "gate" else self.position(reader, places))
                if points:
                    places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # Free cells by function: gates that the patch leaves dead, and spares
        free = {}
        for name in self.dead:
            master = a.netlist.instances[name][0]
            free.setdefault(family(master), []).append(("reuse", name))
        for name, (master, connections) in a.netlist.instances.items():
            if name.startswith("spare_") and a.kinds[name] == "logic":
                free.setdefault(family(master), []).append(("spare", name))
        choices = []
        for name in self.gates:
            wanted = family(self.gates[name])
            gx, gy = places[name]
            for how, cell in free.get(wanted, []):
                if set(self.cells[a.netlist.instances[cell][0]].inputs) != set(self.cells[self.gates[name]].inputs):
                    continue
                cx, cy = self.placement.at(cell)
                distance = abs(cx - gx) + abs(cy - gy)
                if distance <= self.reach:
                    choices.append((distance, name, how, cell))
        choices.sort()
        self.cell_of = {}
        taken = set()
        for distance, name, how, cell in choices:
            if name in self.cell_of or cell in taken:
                continue
            self.cell_of[name] = (how, cell, distance)
            taken.add(cell)
        for name in sorted(self.gates):
            if name not in self.cell_of:
                self.cell_of[name] = ("new", fresh(name), 0.0)
        self.spread(places)
        # New registers take the nearest spare flop of their kind
        self.register_cell = {}
        for register in self.new_registers:
            master = b.netlist.instances[b.registers[register]][0]
            gx, gy = places[register]
            best = None
            for name, (a_master, _) in a.netlist.instances.items():
                if name.startswith("spare_") and family(a_master) == family(master) and name not in taken:
                    cx, cy = self.placement.at(name)
                    distance = abs(cx - gx) + abs(cy - gy)
                    if best is None or distance < best[0]:
                        best = (distance, name)
            if best is None:
                raise ConeError(f"no spare flop for the new register {register}")
            taken.add(best[1])
            self.register_cell[register] = best[1]
        self.places = places
        self.removed = sorted(name for name in self.dead if name not in taken)

    # The database's netlist as the plan leaves it
    def patched_netlist(self):
        a, b = self.a, self.b
        netlist = a.netlist.copy("patched netlist")
        instances = netlist.instances

        def bit_of(reference):
            if reference[0] == "new":
                return reference[1]
            if reference[0] == "port":
                return reference[1]
            name, label = reference[1], reference[2]
            pin, index = (label.split("[")[0], int(label.split("[")[1].rstrip("]"))) if "[" in label else (label, None)
            bits = a.netlist.instances[name][1][pin]
            return bits[0] if index is None else bits[len(bits) - 1 - index]

        for name in self.removed:
            del instances[name]
        connections_of = {}
        for name in sorted(self.gates):
            how, cell, distance = self.cell_of[name]
            master, connections = b.netlist.instances[name]
            pins = {pin: [bit_of(reference)] for pin, reference in self.inputs[name].items()}
            for pin in self.cells[master].outputs:
                pins[pin] = [self.net_names[b.resolve(bit)] for bit in connections.get(pin, [])]
            if how == "new":
                instances[cell] = (master, pins)
            else:
                instances[cell] = (instances[cell][0], pins)
        for register, spare in self.register_cell.items():
            master, connections = b.netlist.instances[b.registers[register]]
            spare_master, spare_connections = instances.pop(spare)
            pins = {"CLK": spare_connections["CLK"]}
            pins.update({pin: [bit_of(reference)] for pin, reference in self.register_inputs[register].items()})
            for pin in self.cells[master].outputs:
                pins[pin] = [self.net_names[b.resolve(bit)] for bit in connections.get(pin, [])]
            instances[b.registers[register]] = (spare_master, pins)
        for key, reference in self.moves.items():
            if key[0] == "port":
                # An output port moved onto another net: the port's own net is driven anew
                netlist.assigns.append((key[1], bit_of(reference)))
                continue
            name, pin, offset = key
            instances[name][1][pin][offset] = bit_of(reference)
        for original, new in self.c.renames.items():
            instances[new] = instances.pop(original)
        return netlist

    def write_report(self, path):
        hows = self.counts()
        lines = [
            f"endpoints changed {len(self.c.changed) + len(self.muxes) + sum(len(entry[4]) for entry in self.fixes)}",
            f"endpoints given a multiplexer {len(self.muxes)}",
            f"endpoints hard to prove {len(self.c.hard)}",
            f"endpoints new {len([key for key in self.c.new if ':kind:' not in key])}",
            f"registers renamed {len(self.c.renames)}",
            f"rectified nets {len(self.fixes)}",
            f"gates built {len(self.gates)}",
            f"cells reused {hows.get('reuse', 0)}",
            f"spares used {hows.get('spare', 0) + len(self.register_cell)}",
            f"cells added {hows.get('new', 0)}",
            f"cells removed {len(self.removed)}",
            f"pins moved {len(self.moves)}",
        ]
        for register, spare in sorted(self.register_cell.items()):
            lines.append(f"new register {register} on spare {spare}")
        for original, new in sorted(self.c.renames.items()):
            lines.append(f"register {original} renamed {new}")
        for database_bit, loads, b_bit, polarity, fixed in self.fixes:
            lines.append(f"rectified {len(loads)} loads of {database_bit} by {'the inverse of ' if polarity else ''}"
                         f"{b_bit}, {len(fixed)} endpoints")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in lines:
            say(line)

    # Move new cells out of crowded places: each bin of the grid takes new cells up to half
    # of its free area, and the rest go to the nearest bins with room
    def spread(self, places, size=5.0):
        a = self.a
        free = {}
        for name, cell in self.placement.cells.items():
            key = (int(cell["x"] // size), int(cell["y"] // size))
            free.setdefault(key, size * size)
            if not re.match(r"^(FILLER|DECAP)", cell["master"]):
                free[key] -= cell["area"]
        area_of = {}
        for name in self.gates:
            area_of[name] = self.placement.area(self.gates[name])
        room = {key: max(0.0, 0.5 * value) for key, value in free.items()}
        moved = 0
        for name in sorted(self.gates, key=lambda name: places[name]):
            if self.cell_of[name][0] != "new":
                continue
            x, y = places[name]
            home = (int(x // size), int(y // size))
            best = None
            for radius in range(0, 40):
                for dx in range(-radius, radius + 1):
                    for dy in range(-radius, radius + 1):
                        if max(abs(dx), abs(dy)) != radius:
                            continue
                        key = (home[0] + dx, home[1] + dy)
                        if room.get(key, 0.0) >= area_of[name]:
                            candidate = (abs(dx) + abs(dy), key)
                            if best is None or candidate < best:
                                best = candidate
                if best is not None:
                    break
            if best is None:
                raise ConeError(f"no room for the new cell of {name} near {x:.1f} {y:.1f}")
            key = best[1]
            room[key] -= area_of[name]
            if key != home:
                places[name] = ((key[0] + 0.5) * size, (key[1] + 0.5) * size)
                moved += 1
        say(f"{moved} new cells placed away from crowded bins")

    def counts(self):
        hows = {}
        for how, cell, distance in self.cell_of.values():
            hows[how] = hows.get(how, 0) + 1
        return hows

    def write_tcl(self, path):
        a, b = self.a, self.b

        def ref(reference):
            if reference[0] == "new":
                return f"{{new {reference[1]}}}"
            if reference[0] == "port":
                return f"{{port {{{reference[1]}}}}}"
            return f"{{drv {{{reference[1]}}} {{{reference[2]}}}}}"

        lines = ["# Generated by flow/slc_bank_eco/plan.py", ""]
        lines.append("set eco_renames {")
        for original, new in sorted(self.c.renames.items()):
            lines.append(f"  {{{{{original}}} {{{new}}}}}")
        for register, spare in sorted(self.register_cell.items()):
            lines.append(f"  {{{{{spare}}} {{{b.registers[register]}}}}}")
        lines.append("}")
        lines.append("set eco_cells {")
        for name in sorted(self.gates):
            how, cell, distance = self.cell_of[name]
            x, y = self.places[name]
            lines.append(f"  {{{how} {{{cell}}} {self.gates[name]} {x:.3f} {y:.3f} {{{name}}}}}")
        for register, spare in sorted(self.register_cell.items()):
            x, y = self.places[register]
            lines.append(f"  {{register {{{b.registers[register]}}} {a.netlist.instances[spare][0]} {x:.3f} {y:.3f} "
                         f"{{{register}}}}}")
        lines.append("}")
        lines.append("set eco_connections {")
        for name in sorted(self.gates):
            how, cell, distance = self.cell_of[name]
            master, connections = b.netlist.instances[name]
            for pin, reference in sorted(self.inputs[name].items()):
                lines.append(f"  {{{{{cell}}} {pin} {ref(reference)}}}")
            for pin in self.cells[master].outputs:
                for bit in connections.get(pin, []):
                    lines.append(f"  {{{{{cell}}} {pin} {{new {self.net_names[b.resolve(bit)]}}}}}")
        for register in self.new_registers:
            cell = b.registers[register]
            master, connections = b.netlist.instances[cell]
            for pin, reference in sorted(self.register_inputs[register].items()):
                lines.append(f"  {{{{{cell}}} {pin} {ref(reference)}}}")
            for pin in self.cells[master].outputs:
                for bit in connections.get(pin, []):
                    lines.append(f"  {{{{{cell}}} {pin} {{new {self.net_names[b.resolve(bit)]}}}}}")
        lines.append("}")
        lines.append("set eco_moves {")
        for key, reference in sorted(self.moves.items(), key=lambda item: str(item[0])):
            if key[0] == "port":
                lines.append(f"  {{port {{{key[1]}}} {ref(reference)}}}")
            else:
                # The patch renames registers before it moves pins
                label = a.pin_label(key[0], key[1], key[2], len(a.netlist.instances[key[0]][1][key[1]]))
                name = self.c.renames.get(key[0], key[0])
                lines.append(f"  {{pin {{{name}}} {{{label}}} {ref(reference)}}}")
        lines.append("}")
        lines.append("set eco_removed {")
        for name in self.removed:
            lines.append(f"  {{{name}}}")
        lines.append("}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Plan the functional ECO of the bank")
    parser.add_argument("--database", required=True, help="netlist written from the signed-off database")
    parser.add_argument("--old", required=True, help="synthesis netlist of the signed-off bank")
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--cells", required=True, help="placement listing of the signed-off database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = cones.load_cells(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    say("compare the signed-off synthesis netlist with the new one")
    synthesis = cones.Comparison(args.old, args.new, cells, args.work, HELD, EXCLUDED_OUTPUTS, SPARES, name="synthesis")
    say("compare the database with the new netlist")
    comparison = cones.Comparison(args.database, args.new, cells, args.work, HELD, EXCLUDED_OUTPUTS, SPARES)

    # The database is the signed-off synthesis netlist after layout, so both must name the
    # same changed endpoints and registers
    if synthesis.renames != comparison.renames:
        raise ConeError(f"register pairs differ: synthesis {synthesis.renames}, database {comparison.renames}")
    if (synthesis.changed, synthesis.new) != (comparison.changed, comparison.new):
        only = sorted(set(synthesis.changed) ^ set(comparison.changed))
        raise ConeError(f"the synthesis netlists and the database differ in changed endpoints: {only[:5]}")
    with open(os.path.join(args.work, "changed.txt"), "w") as handle:
        for key in comparison.changed:
            handle.write(f"changed {key}\n")
        for key in comparison.new:
            handle.write(f"new {key}\n")
        for key in comparison.hard:
            handle.write(f"hard {key}\n")
    placement = Placement(args.cells)
    planner = Planner(comparison, placement, args.reach)
    planner.levelize()
    if os.environ.get("PLAN_LOAD"):
        import pickle
        with open(os.environ["PLAN_LOAD"], "rb") as handle:
            planner = pickle.load(handle)
        comparison = planner.c
    else:
        planner_rectify(planner)
        if os.environ.get("PLAN_SAVE"):
            import pickle
            sys.setrecursionlimit(1000000)
            with open(os.environ["PLAN_SAVE"], "wb") as handle:
                pickle.dump(planner, handle)
    planner_build(planner, comparison, cells, args)


def planner_rectify(planner):
    planner.rectify_setup()
    planner.rectify()
    planner.check_fixes("rectify")
    planner.index_database()
    planner.multiplex()
    planner.promote_multiplexers()
    planner.check_fixes("promote")
    planner.rectify(label="rectify after multiplexers")
    planner.check_fixes("rectify2")
    planner.add_multiplexers()


def planner_build(planner, comparison, cells, args):
    # Build, then prove the patched netlist against the new one at sign-off's effort. An
    # endpoint left open there is built from the new netlist's structure in the next round.
    # Each round leaves fewer endpoints open (17, 10, 5, 2 on the fill-buffer answer
    # plan), but one check bit of the fill buffer can stay open at 1,000 conflicts in a
    # round after another
    for attempt in range(12):
        planner.cones()
        planner.plan()
        planner.assign()
        say(f"round {attempt}: {len(planner.gates)} gates: {planner.counts()}, {len(planner.removed)} removed")
        patched = planner.patched_netlist()
        loop = cones.combinational_loop(patched, cells)
        if loop:
            raise ConeError(f"the patched netlist has a combinational loop through {' '.join(loop)}")
        say(f"round {attempt}: no combinational loop in the patched netlist")
        check = cones.Comparison(patched, cones.Netlist(args.new), cells, args.work, HELD,
                                 EXCLUDED_OUTPUTS, SPARES, retry=False, name=f"patched{attempt}")
        if check.changed or check.new or check.gone:
            raise ConeError(f"the patched netlist differs from the new one: {(check.changed + check.new + check.gone)[:5]}")
        if not check.undecided:
            break
        comparison.hard = sorted(set(comparison.hard) | set(check.undecided))
        say(f"round {attempt}: {len(check.undecided)} endpoints left open, built from the new structure next: "
            f"{', '.join(check.undecided[:6])}")
    else:
        raise ConeError("the patched netlist still has endpoints that are not proved")
    planner.write_tcl(os.path.join(args.work, "plan.tcl"))
    planner.write_report(os.path.join(args.work, "plan.txt"))


if __name__ == "__main__":
    try:
        main()
    except ConeError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
