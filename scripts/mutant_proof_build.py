# Proof designs for scripts/mutant_proof, run inside Yosys with the job in MUTANT_PROOF_JOB
import json
import os
import re
import time

from pyosys import libyosys as ys

job = json.load(open(os.environ["MUTANT_PROOF_JOB"]))
design = ys.Design()
top = job["top"]


def run(command):
    print(time.strftime("%H:%M:%S"), command.split(" /")[0], flush=True)
    ys.run_pass(command, design)


def fail(message):
    print("mutant_proof_build: " + message, flush=True)
    raise SystemExit(1)


def port(name):
    return ys.IdString("\\" + name)


def drop_asynchronous_loads(module):
    """Asynchronous loads and resets become synchronous ones with the output held at the
    loaded value while the load is on (as async2sync does). The flop keeps a public name
    taken from its output, so that both designs pair it."""
    count = 0
    for cell in list(module.selected_cells()):
        kind = cell.type.str()
        if kind in ("$adff", "$adffe"):
            load = cell.getPort(port("ARST"))
            value = ys.SigSpec(cell.getParam(port("ARST_VALUE")))
            active_high = cell.getParam(port("ARST_POLARITY")).as_bool()
            ports, parameters = ["ARST"], ["ARST_VALUE", "ARST_POLARITY"]
        elif kind in ("$aldff", "$aldffe"):
            load = cell.getPort(port("ALOAD"))
            value = cell.getPort(port("AD"))
            active_high = cell.getParam(port("ALOAD_POLARITY")).as_bool()
            ports, parameters = ["ALOAD", "AD"], ["ALOAD_POLARITY"]
        else:
            continue
        tag = "$" + cell.name.str()[1:]
        if not active_high:
            load = module.Not(ys.IdString(tag + "_load"), load)
        output = cell.getPort(port("Q"))
        label = re.sub(r"[^A-Za-z0-9_.\[\]]", "_", ys.log_signal(output).replace(" ", "").lstrip("\\"))
        held = ys.SigSpec(module.addWire(port(label + "__ff"), output.size()))
        loaded = module.Mux(ys.IdString(tag + "_dmux"), cell.getPort(port("D")), value, load)
        module.addMux(ys.IdString(tag + "_qmux"), held, value, load, output)
        for name in ports:
            cell.unsetPort(port(name))
        for name in parameters:
            cell.unsetParam(port(name))
        cell.setPort(port("D"), loaded)
        cell.setPort(port("Q"), held)
        cell.type = ys.IdString("$dff" if kind in ("$adff", "$aldff") else "$dffe")
        count += 1
    return count


def bit_names(module):
    parent = {}

    def key(bit):
        if bit.wire is None:
            return ("const", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def find(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    for left, right in module.connections():
        for a, b in zip(left.bits(), right.bits()):
            root_a, root_b = find(key(a)), find(key(b))
            if root_a != root_b:
                parent[root_a] = root_b
    return lambda signal: find(key(signal.bits()[0]))


def detach(module, name):
    """The net of a wire loses its drivers, which now drive a fresh wire that is returned."""
    net = bit_names(module)
    wire = module.wire(port(name))
    if wire is None:
        fail(f"no signal {name} for the guard")
    place = {net(ys.SigSpec(wire, offset, 1)): offset for offset in range(wire.width)}
    driver = module.addWire(ys.IdString("$" + name + "_driver"), wire.width)
    found = 0
    for cell in list(module.selected_cells()):
        for pin, signal in list(cell.connections().items()):
            if not cell.output(pin):
                continue
            bits = [ys.SigSpec(bit.wire, bit.offset, 1) if bit.wire is not None else ys.SigSpec(bit.data, 1)
                    for bit in signal.bits()]
            offsets = [place.get(net(bit)) for bit in bits]
            if all(offset is None for offset in offsets):
                continue
            rebuilt = ys.SigSpec()
            for bit, offset in zip(bits, offsets):
                rebuilt.append(bit if offset is None else ys.SigSpec(driver, offset, 1))
            found += sum(offset is not None for offset in offsets)
            cell.setPort(pin, rebuilt)
    if found != wire.width:
        fail(f"{name} has {found} of {wire.width} bits driven by cells")
    return wire, ys.SigSpec(driver)


def open_clock_gates(module, clock):
    """A flop behind a latch-based gate loads on the edge exactly when the gate's enable
    (GATE or SCE) was high before it, so it becomes an enable flop on the clock itself."""
    net = bit_names(module)
    gates = [cell for cell in module.selected_cells() if cell.type.str() == "\\sg13g2_slgcp_1"]
    gated = {}
    for gate in gates:
        enable = module.Or(ys.IdString("$" + gate.name.str()[1:] + "_enable"),
                           gate.getPort(port("GATE")), gate.getPort(port("SCE")))
        gated[net(gate.getPort(port("GCLK")))] = (gate.getPort(port("CLK")), enable)
    flops = 0
    for cell in list(module.selected_cells()):
        kind = cell.type.str()
        if kind not in ("$dff", "$dffe"):
            continue
        source = net(cell.getPort(port("CLK")))
        if source not in gated:
            continue
        gate_clock, enable = gated[source]
        if kind == "$dffe":
            own = cell.getPort(port("EN"))
            if not cell.getParam(port("EN_POLARITY")).as_bool():
                own = module.Not(ys.IdString("$" + cell.name.str()[1:] + "_en_n"), own)
            enable = module.And(ys.IdString("$" + cell.name.str()[1:] + "_en"), own, enable)
        cell.type = ys.IdString("$dffe")
        cell.setParam(port("EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(port("EN"), enable)
        cell.setPort(port("CLK"), gate_clock)
        flops += 1
    for gate in gates:
        module.remove(gate)
    for cell in module.selected_cells():
        if cell.type.str() in ("$dff", "$dffe") and net(cell.getPort(port("CLK"))) != net(ys.SigSpec(clock)):
            fail(f"{cell.name.str()} is clocked by {ys.log_signal(cell.getPort(port('CLK')))}, not {clock.name.str()}")
    return len(gates), flops


def build(files, name):
    run("design -reset")
    run("read_slang --top " + top + " -DFUNCTIONAL " + job["models"] + " " + " ".join(files))
    run("chformal -remove")
    run("hierarchy -top " + top)
    run("proc")
    run("flatten")
    run("opt_clean")
    run("memory -nomap")
    run("memory_map")
    run("opt_clean")
    module = design.top_module()
    clock = module.wire(port(job["clock"]))
    if clock is None:
        fail(f"{top} has no clock {job['clock']}")
    loads = drop_asynchronous_loads(module)
    gates, flops = open_clock_gates(module, clock)
    print(f"{name}: {loads} asynchronous loads, {gates} clock gates over {flops} flops", flush=True)
    run("opt_clean")
    run("dffunmap")
    run("opt_clean")
    run("check -assert")
    kinds = {cell.type.str() for cell in module.selected_cells()}
    unexpected = sorted(kind for kind in kinds if kind.startswith("$") and kind != "$dff"
                        and ("latch" in kind or "ff" in kind or "mem" in kind))
    if unexpected:
        fail("storage cells left: " + ", ".join(unexpected))
    run("expose -input w:*proof_read_value*")
    for held in job["held_low"]:
        wire = module.wire(port(held))
        if wire is not None:
            wire.port_input = False
            module.fixup_ports()
            module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
    run("rename " + top + " " + name)
    run("design -stash " + name)


build(job["gold"], "gold")
build(job["gate"], "gate")


def add_guard(name):
    """The guard reads flattened signals by name. Its take term blanks the store data that a
    unit takes without a read two cycles before, which its invariants show never happens.
    Each signal that it opens is held at ones while its term is 1, and the guard reads the
    value from before the hold as the signal's name with _driven added (the signal itself
    where the case does not open it)."""
    guard = job["guard"]
    run("design -reset")
    run("design -copy-from " + name + " -as " + name + " " + name)
    run("read_slang --top " + guard["module"] + " " + guard["file"])
    module = design.module(port(name))
    opened = []
    for entry in guard.get("opens", []):
        wire, driven = detach(module, entry["signal"])
        before = module.addWire(port(entry["signal"] + "_driven"), wire.width)
        module.connect(ys.SigSpec(before), driven)
        opened.append(entry)
    monitor = design.module(port(guard["module"]))
    cell = module.addCell(port("u_" + guard["module"]), port(guard["module"]))
    outputs = []
    for wire in monitor.selected_wires():
        pin = wire.name.str()[1:]
        if wire.port_input:
            signal = module.wire(port(pin.replace("__", ".")))
            # an enable that the case does not hold is its own value before the hold
            if signal is None and pin.endswith("_driven"):
                signal = module.wire(port(pin.replace("__", ".")[:-len("_driven")]))
            if signal is None or signal.width != wire.width:
                fail(f"the guard reads {pin.replace('__', '.')}, which the design lacks or has at another width")
            cell.setPort(port(pin), ys.SigSpec(signal))
        elif wire.port_output:
            signal = module.addWire(port(guard["module"] + "." + pin), wire.width)
            cell.setPort(port(pin), ys.SigSpec(signal))
            outputs.append(pin)
    needed_outputs = [guard.get("term")] + [entry["term"] for entry in guard.get("opens", [])]
    if "gates" not in guard:
        needed_outputs = needed_outputs[1:]
    for needed in needed_outputs + [invariant["output"] for invariant in guard["invariants"]]:
        if needed not in outputs:
            fail(f"the guard has no output {needed}")
    run("hierarchy -top " + name)
    run("proc")
    run("flatten")
    module = design.module(port(name))
    if "gates" in guard:
        gated, driven = detach(module, guard["gates"])
        term = ys.SigSpec(module.wire(port(guard["module"] + "." + guard["term"])))
        module.addMux(ys.IdString("$guard_blank"), driven, ys.SigSpec(ys.Const(0, gated.width)), term,
                      ys.SigSpec(gated))
    for index, entry in enumerate(opened):
        wire = module.wire(port(entry["signal"]))
        before = ys.SigSpec(module.wire(port(entry["signal"] + "_driven")))
        hold = ys.SigSpec(module.wire(port(guard["module"] + "." + entry["term"])))
        ones = ys.SigSpec(ys.Const((1 << wire.width) - 1, wire.width))
        module.addMux(ys.IdString(f"$guard_open_{index}"), before, ones, hold, ys.SigSpec(wire))
    run("check -assert")
    run("design -stash " + name)

    # one AIGER file a group of invariants, with the signals that it leaves free
    for invariant in guard["invariants"]:
        run("design -reset")
        run("design -copy-from " + name + " -as " + name + " " + name)
        module = design.module(port(name))
        for free in invariant["free"]:
            wire, _ = detach(module, free)
            wire.port_input = True
            module.fixup_ports()
        for wire in module.selected_wires():
            wire.port_output = False
        module.wire(port(guard["module"] + "." + invariant["output"])).port_output = True
        module.fixup_ports()
        # the memory ports kept for the pairing, outside every invariant's cone
        run("setattr -unset keep w:*")
        run("opt_clean")
        run("dffunmap")
        run("techmap")
        run("aigmap")
        run("opt_clean")
        run("setundef -zero -init")
        run("write_aiger -zinit " + os.path.join(job["out"], f"invariant_{name}_{invariant['name']}.aig"))


if "guard" in job:
    add_guard("gold")
    add_guard("gate")
    open(os.path.join(job["out"], "invariants.ready"), "w").close()

# the signals the case lets differ must exist, or the list is stale
run("design -reset")
run("design -copy-from gold -as gold gold")
wires = list(design.module(ys.IdString("\\gold")).selected_wires())
names = {wire.name.str()[1:] for wire in wires}
with open(os.path.join(job["out"], "outputs.list"), "w") as handle:
    for wire in wires:
        if wire.port_output:
            handle.write(wire.name.str()[1:] + "\n")
missing = [line for line in open(job["differ"]).read().split("\n")
           if line.strip() and not line.startswith("#") and line.strip() not in names]
if missing:
    fail("signals to differ that the design lacks: " + ", ".join(missing))
outputs = {wire.name.str()[1:] for wire in wires if wire.port_output}
freed_outputs = [line.strip() for line in open(job["differ"]) if line.strip() in outputs]
if freed_outputs:
    fail("outputs may not be left free: " + ", ".join(freed_outputs))
differ = os.path.join(job["out"], "differ.list")
with open(differ, "w") as handle:
    for line in open(job["differ"]):
        if line.strip() and not line.startswith("#"):
            handle.write(line.strip() + "\n")

# base: every pair asserted, for the run from zeros
run("design -reset")
run("design -copy-from gold -as gold gold")
run("design -copy-from gate -as gate gate")
run("equiv_make -make_assert -blacklist " + differ + " gold gate base")
run("hierarchy -top base")
run("setundef -zero -init")
run("flatten")
run("delete -output o:*")
run("dffunmap")
run("techmap")
run("aigmap")
run("opt_clean")
run("setundef -zero -init")
run("write_aiger -zinit " + os.path.join(job["out"], "base.aig"))

# step: each pair from the last cycles, the other pairs taken as equal
run("design -reset")
run("design -copy-from gold -as gold gold")
run("design -copy-from gate -as gate gate")
run("equiv_make -blacklist " + differ + " gold gate step")
run("hierarchy -top step")
run("setundef -zero -init")
run("equiv_simple -seq " + str(job["depth"]))
run("tee -q -o " + os.path.join(job["out"], "step_status.txt") + " equiv_status")
