#!/usr/bin/env python3
"""Stream FIFO link check"""

import argparse
import re
import sys
import time
from collections import deque, namedtuple
from itertools import product
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
RTL_FILE = 'rtl/top/acq_async_fifo.sv'
LINK_STAGES = 2
RESET_EDGES = 3

# A block is a list of branches in RTL order, each a name, a condition (None
# for a final else) and either a list of assignments or a case statement. A
# case item has a name, a label, an optional if condition and assignments.
Case = namedtuple('Case', ['selector', 'items'])

# Link rules of the current RTL
PHASES = {'PhaseIdle': 0b00, 'PhaseSeenLow': 0b01, 'PhaseAcked': 0b11, 'PhaseDropped': 0b10}

PHASE_WRITE = [
    ('write.reset', '!write_reset_n', [('write_request', "1'b0"), ('write_up', "1'b0")]),
    ('write.lost', 'write_up && phase_sync != PhaseAcked', [('write_request', "1'b0"), ('write_up', "1'b0")]),
    ('write.idle', '!write_request', [('write_request', 'phase_sync == PhaseSeenLow')]),
    ('write.acked', 'phase_sync == PhaseAcked', [('write_up', "1'b1")]),
    ('write.withdraw', 'phase_sync != PhaseSeenLow', [('write_request', "1'b0")]),
]

PHASE_READ = [
    ('read.reset', '!read_reset_n', [('read_phase', 'PhaseIdle')]),
    ('read.settling', '!read_settle[LinkStages-1]', [('read_phase', 'PhaseIdle')]),
    ('read.phase', None, Case('read_phase', [
        ('read.idle', 'PhaseIdle', '!request_sync', [('read_phase', 'PhaseSeenLow')]),
        ('read.seen_low', 'PhaseSeenLow', 'request_sync', [('read_phase', 'PhaseAcked')]),
        ('read.acked', 'PhaseAcked', '!request_sync', [('read_phase', 'PhaseDropped')]),
        ('read.default', 'default', None, [('read_phase', 'PhaseIdle')]),
    ])),
]

PHASE_LINES = [
    'localparam int LinkStages = 2;',
    *(f"localparam logic [1:0] {name} = 2'b{value:02b};" for name, value in PHASES.items()),
    'logic [1:0] phase_sync;',
    'logic [1:0] read_phase;',
    'for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_phase_sync '
    'acq_sync #(.STAGES(LinkStages)) u_phase_sync (.clk (write_clk), .reset_n (write_reset_n), '
    '.data_in (read_phase[bit_index]), .data_out (phase_sync[bit_index])); end',
    'acq_sync #(.STAGES(LinkStages)) u_request_sync (.clk (read_clk), .reset_n (read_reset_n), '
    '.data_in (write_request), .data_out (request_sync));',
    'assign write_link = write_up && phase_sync == PhaseAcked;',
    'assign read_link = read_phase == PhaseAcked && request_sync;',
]

# The phase moves one Gray step forward at a read edge, or stays
PHASE_STEPS = {((phase,), (phase,)) for phase in PHASES.values()} | {
    ((0b00,), (0b01,)), ((0b01,), (0b11,)), ((0b11,), (0b10,)), ((0b10,), (0b00,))}

# Link rules of release 1.8
FLAG_WRITE = [
    ('write.reset', '!write_reset_n', [('write_request', "1'b0"), ('write_up', "1'b0")]),
    ('write.lost', 'write_up && !ack_sync', [('write_request', "1'b0"), ('write_up', "1'b0")]),
    ('write.idle', '!write_request', [('write_request', '!ack_sync && seen_sync')]),
    ('write.acked', 'ack_sync', [('write_up', "1'b1")]),
]

FLAG_READ = [
    ('read.reset', '!read_reset_n', [('read_ack', "1'b0"), ('read_seen_low', "1'b0")]),
    ('read.settling', '!read_settle[LinkStages-1]', [('read_ack', "1'b0")]),
    ('read.low', '!request_sync', [('read_ack', "1'b0"), ('read_seen_low', "1'b1")]),
    ('read.ack', 'read_seen_low', [('read_ack', "1'b1"), ('read_seen_low', "1'b0")]),
]

FLAG_LINES = [
    'localparam int LinkStages = 2;',
    'acq_sync #(.STAGES(LinkStages)) u_ack_sync (.clk (write_clk), .reset_n (write_reset_n), '
    '.data_in (read_ack), .data_out (ack_sync));',
    'acq_sync #(.STAGES(LinkStages)) u_seen_sync (.clk (write_clk), .reset_n (write_reset_n), '
    '.data_in (read_seen_low), .data_out (seen_sync));',
    'acq_sync #(.STAGES(LinkStages)) u_request_sync (.clk (read_clk), .reset_n (read_reset_n), '
    '.data_in (write_request), .data_out (request_sync));',
    'assign write_link = write_up && ack_sync;',
    'assign read_link = read_ack && request_sync;',
]

# Read flag steps (read_ack, read_seen_low) allowed at a read clock edge
FLAG_STEPS = {((0, 0), (0, 0)), ((0, 0), (0, 1)), ((0, 1), (0, 1)), ((0, 1), (1, 1)),
              ((1, 1), (1, 1)), ((1, 1), (0, 1))}

SETTLE_BLOCK = ("if (!read_reset_n) begin read_settle <= '0; end "
                "else begin read_settle <= {read_settle[LinkStages-2:0], 1'b1}; end")

# A channel is a synchronizer: its output, the clock that it samples on, its
# source register and the source bit (None for a one-bit source)
Rules = namedtuple('Rules', ['title', 'constants', 'write_registers', 'read_registers', 'blocks', 'channels',
                             'write_link', 'read_link', 'lines', 'steps', 'step_text'])

RULES = {
    'new': Rules(
        'current', PHASES, [('write_request', 1), ('write_up', 1)], [('read_phase', 2)],
        (PHASE_WRITE, PHASE_READ),
        [('phase_sync', 'write', 'read_phase', 0), ('phase_sync', 'write', 'read_phase', 1),
         ('request_sync', 'read', 'write_request', None)],
        'write_up && phase_sync == PhaseAcked', 'read_phase == PhaseAcked && request_sync',
        PHASE_LINES, PHASE_STEPS, 'read_phase steps from {} to {}, not a Gray step forward'),
    'old': Rules(
        'release 1.8', {}, [('write_request', 1), ('write_up', 1)], [('read_ack', 1), ('read_seen_low', 1)],
        (FLAG_WRITE, FLAG_READ),
        [('ack_sync', 'write', 'read_ack', None), ('seen_sync', 'write', 'read_seen_low', None),
         ('request_sync', 'read', 'write_request', None)],
        'write_up && ack_sync', 'read_ack && request_sync',
        FLAG_LINES, FLAG_STEPS, 'read flags (read_ack, read_seen_low) step from {} to {}'),
}

# Clock configurations of the full run
MATRIX = [(0, None), (1, None), (2, None), (3, None), (0, (71, 200)), (0, (200, 71)), (0, (163, 200)),
          (0, (200, 163)), (0, (16, 20)), (0, (20, 16))]

CHECKS = ['flag steps', 'fresh link', 'link holds', 'deadlock', 'cycle']


class Failure(Exception):
    pass


def squeeze(text):
    return re.sub(r'\s+', '', text)


def python_expression(text):
    text = text.replace("1'b0", '0').replace("1'b1", '1').replace('&&', ' and ').replace('||', ' or ')
    text = re.sub(r'!(?!=)', ' not ', text)
    return compile(text.strip(), text, 'eval')


# Rule tables
def compile_assignments(assignments):
    return [(register, python_expression(value)) for register, value in assignments]


def compile_block(block):
    compiled = []
    for name, condition, body in block:
        condition = python_expression(condition) if condition else None
        if isinstance(body, Case):
            items = [(label, python_expression(item_condition) if item_condition else None,
                      compile_assignments(assignments)) for _, label, item_condition, assignments in body.items]
            body = Case(python_expression(body.selector), items)
        else:
            body = compile_assignments(body)
        compiled.append((condition, body))
    return compiled


def render_assignments(assignments):
    return [f'{register} <= {value};' for register, value in assignments]


def render_item(label, condition, assignments):
    lines = render_assignments(assignments)
    body = lines[0] if len(lines) == 1 else ' '.join(['begin', *lines, 'end'])
    return f'{label}: ' + (f'if ({condition}) ' if condition else '') + body


def render_block(block):
    parts = []
    for index, (_, condition, body) in enumerate(block):
        opening = 'if' if index == 0 else 'end else if'
        parts.append(f'{opening} ({condition}) begin' if condition else 'end else begin')
        if isinstance(body, Case):
            parts.append(f'case ({body.selector})')
            parts.extend(render_item(label, item_condition, assignments)
                         for _, label, item_condition, assignments in body.items)
            parts.append('endcase')
        else:
            parts.extend(render_assignments(body))
    parts.append('end')
    return ' '.join(parts)


def rule_names(blocks):
    names = []
    for block in blocks:
        for name, _, body in block:
            if name.endswith('.reset'):
                continue
            names.append(name)
            if not isinstance(body, Case):
                names.extend(f'{name}:{register}' for register, _ in body)
                continue
            for item_name, _, condition, assignments in body.items:
                names.append(item_name)
                if condition:
                    names.append(f'{item_name}:condition')
                names.extend(f'{item_name}:{register}' for register, _ in assignments)
    return names


def drop_rule(blocks, rule):
    if rule not in rule_names(blocks):
        raise Failure(f'no rule {rule} to drop')
    target, _, part = rule.partition(':')

    def trimmed(assignments):
        return [item for item in assignments if item[0] != part]

    result = []
    for block in blocks:
        kept = []
        for name, condition, body in block:
            if name == target and not part:
                continue
            if isinstance(body, Case):
                items = []
                for item_name, label, item_condition, assignments in body.items:
                    if item_name == target and not part:
                        continue
                    if item_name == target and part == 'condition':
                        item_condition = None
                    elif item_name == target:
                        assignments = trimmed(assignments)
                    items.append((item_name, label, item_condition, assignments))
                body = Case(body.selector, items)
            elif name == target:
                body = trimmed(body)
            kept.append((name, condition, body))
        result.append(kept)
    return tuple(result)


# RTL text
def always_blocks(text):
    text = re.sub(r'//[^\n]*', '', text)
    for match in re.finditer(r'always_ff\s*@\([^)]*\)\s*begin\b', text):
        depth = 1
        for word in re.finditer(r'\b(begin|end)\b', text[match.end():]):
            depth += 1 if word.group(1) == 'begin' else -1
            if depth == 0:
                yield squeeze(text[match.end():match.end() + word.start()])
                break


def compare_rtl(path, rules):
    if not path.is_file():
        raise Failure(f'no RTL file {path}')
    text = path.read_text()
    bodies = list(always_blocks(text))
    flat = squeeze(re.sub(r'//[^\n]*', '', text))
    expected = [('write link block', render_block(rules.blocks[0]), f'{rules.write_registers[0][0]}<='),
                ('read link block', render_block(rules.blocks[1]), f'{rules.read_registers[0][0]}<='),
                ('read settle block', SETTLE_BLOCK, 'read_settle<=')]
    for title, rendered, marker in expected:
        found = [body for body in bodies if marker in body]
        if len(found) != 1:
            raise Failure(f'{path}: {len(found)} always_ff blocks assign {marker[:-2]}, expected 1')
        if found[0] != squeeze(rendered):
            raise Failure(f'{path}: the {title} differs from the model\n  model: {rendered}')
        print(f'RTL {title}: matches the model', flush=True)
    for line in rules.lines:
        if squeeze(line) not in flat:
            raise Failure(f'{path}: no line {line}')
    print(f'RTL declarations, synchronizers and link outputs: {len(rules.lines)} lines match', flush=True)


# A reset is (reset_n, own edges, other edges, input released). While the
# reset input is held, the edges of both clocks are counted up to the
# reset-length rule. Once the input is released, the synchronizer's first
# stage is high and the next edge of its own clock releases reset_n. A
# *_changed flag marks a synchronizer input that changed so recently that
# the next sample may take either value: 1 after a change at a source clock
# edge, 2 after a change at a reset assertion, which need not be near an
# edge. A used flag records a clock edge of that side at which it was linked
# (so its pointer may have moved) since its pointer was last cleared, and a
# stale flag that the other side was reset meanwhile.
State = namedtuple('State', [
    'write_reset', 'read_reset', 'write', 'read', 'read_settle', 'first', 'sync', 'changed', 'write_used',
    'read_used', 'write_stale', 'read_stale', 'last_clock', 'run', 'until_write', 'until_read'])

IN_RESET = (0, 0, 0, 0)
RELEASED = (1, 0, 0, 0)
SIDES = ('write', 'read')


def values_of(values, registers):
    return tuple(values[name] for name, _ in registers)


def first_stage(sampled, changed, clean):
    # A sample of an input that has just changed can resolve either way
    return (0, 1) if changed and not clean else (sampled,)


class Model:
    def __init__(self, rules, blocks, ratio, periods, clean, reset_edges):
        self.rules = rules
        self.blocks = dict(zip(SIDES, (compile_block(block) for block in blocks)))
        self.registers = {'write': rules.write_registers, 'read': rules.read_registers}
        self.link_expressions = {side: python_expression(text)
                                 for side, text in zip(SIDES, (rules.write_link, rules.read_link))}
        self.ratio = ratio
        self.periods = dict(zip(SIDES, periods)) if periods else None
        self.clean = clean
        self.reset_edges = reset_edges
        self.views = {}

        # channel sources and destinations
        self.sampled_on = {side: [index for index, channel in enumerate(rules.channels) if channel[1] == side]
                           for side in SIDES}
        self.sources = []
        self.source_names = []
        for _, side, register, bit in rules.channels:
            source_side = 'read' if side == 'write' else 'write'
            names = [name for name, _ in self.registers[source_side]]
            self.sources.append((source_side, names.index(register), bit))
            self.source_names.append(register if bit is None else f'{register}[{bit}]')

    def initial_states(self):
        registers = {side: tuple(0 for _ in self.registers[side]) for side in SIDES}
        zeros = tuple(0 for _ in self.rules.channels)
        initial = State(IN_RESET, IN_RESET, registers['write'], registers['read'], (0, 0), zeros, zeros, zeros,
                        0, 0, 0, 0, '', 0, 0, 0)
        if not self.periods:
            return [(initial, 'power-up')]
        write_period, read_period = self.periods['write'], self.periods['read']
        phases = [(0, offset) for offset in range(read_period)] + [(offset, 0) for offset in range(1, write_period)]
        return [(initial._replace(until_write=write, until_read=read),
                 f'power-up, clock edges in {write} and {read} units') for write, read in phases]

    # Values of the RTL signals
    def values(self, state, **overrides):
        values = dict(self.rules.constants, LinkStages=LINK_STAGES, read_settle=state.read_settle,
                      write_reset_n=state.write_reset[0], read_reset_n=state.read_reset[0])
        for side in SIDES:
            values.update(zip((name for name, _ in self.registers[side]), getattr(state, side)))
        for (name, _, _, bit), value in zip(self.rules.channels, state.sync):
            values[name] = values.get(name, 0) | (value << bit) if bit is not None else value
        values.update(overrides)
        return values

    def run_block(self, side, values):
        for condition, body in self.blocks[side]:
            if condition is not None and not eval(condition, {}, values):
                continue
            assignments = []
            if isinstance(body, Case):
                selected = eval(body.selector, {}, values)
                for label, item_condition, item_assignments in body.items:
                    if label == 'default' or values[label] == selected:
                        if item_condition is None or eval(item_condition, {}, values):
                            assignments = item_assignments
                        break
            else:
                assignments = body
            update = {register: int(eval(value, {}, values)) for register, value in assignments}
            return tuple(update.get(name, old) & ((1 << width) - 1)
                         for (name, width), old in zip(self.registers[side], values_of(values, self.registers[side])))
        return values_of(values, self.registers[side])

    # Next registers at a clock edge and a reset, and the link outputs, cached
    def view(self, state):
        key = (state.write_reset[0], state.read_reset[0], state.write, state.read, state.read_settle, state.sync)
        if key not in self.views:
            values = self.values(state)
            self.views[key] = {
                'write': self.run_block('write', values),
                'read': self.run_block('read', values),
                'write reset': self.run_block('write', dict(values, write_reset_n=0)),
                'read reset': self.run_block('read', dict(values, read_reset_n=0)),
                'write link': int(bool(eval(self.link_expressions['write'], {}, values))),
                'read link': int(bool(eval(self.link_expressions['read'], {}, values))),
            }
        return self.views[key]

    def write_link(self, state):
        return self.view(state)['write link']

    def read_link(self, state):
        return self.view(state)['read link']

    def linked(self, state):
        return state.write_reset[0] and state.read_reset[0] and self.write_link(state) and self.read_link(state)

    def source_bits(self, state, side, registers):
        bits = []
        for source_side, position, bit in self.sources:
            value = registers[position] if source_side == side else getattr(state, source_side)[position]
            bits.append((value >> bit) & 1 if bit is not None else value)
        return bits

    def ready(self, state, side):
        if self.periods:
            return (state.until_write if side == 'write' else state.until_read) == 0
        return not (self.ratio and state.last_clock == side and state.run >= self.ratio)

    # Age a source signal's flag at an edge of the source clock
    def older(self, changed):
        return changed if self.periods else max(changed - 1, 0)

    # Advance the scheduler after an edge of one clock
    def scheduled(self, state, side):
        if self.periods:
            until = {'write': state.until_write, 'read': state.until_read, side: self.periods[side]}
            if until['write'] and until['read']:
                # time moves on, and a change at a clock edge is now safe to sample
                step = min(until.values())
                until = {name: value - step for name, value in until.items()}
                state = state._replace(changed=tuple(0 if flag == 1 else flag for flag in state.changed))
            return state._replace(until_write=until['write'], until_read=until['read'])
        if self.ratio:
            return state._replace(last_clock=side, run=state.run + 1 if state.last_clock == side else 1)
        return state

    # Count an edge against a reset input that is still held
    def counted(self, reset, own):
        if reset[0] or reset[3]:
            return reset
        if own:
            return (0, min(reset[1] + 1, self.reset_edges), reset[2], 0)
        return (0, reset[1], min(reset[2] + 1, self.reset_edges), 0)

    # Reset states after an edge of the reset's own clock
    def reset_steps(self, reset, name):
        if reset[0]:
            return [(reset, f'{name} clock')]
        if reset[3]:
            return [(RELEASED, f'{name} clock, reset released')]
        steps = [(self.counted(reset, True), f'{name} clock in reset')]
        if reset[1] >= self.reset_edges and reset[2] >= self.reset_edges:
            steps.append(((0, 0, 0, 1), f'{name} clock in reset, reset input released'))
        return steps

    # Yield (kind, label, next state) for every event
    def successors(self, state):
        view = self.view(state)
        for side in SIDES:
            if self.ready(state, side):
                yield from self.clock_edge(state, view, side)
        for side in SIDES:
            if getattr(state, f'{side}_reset')[0]:
                yield self.reset_assertion(state, view, side)

    def clock_edge(self, state, view, side):
        other = 'read' if side == 'write' else 'write'
        own_reset = getattr(state, f'{side}_reset')
        other_reset = self.counted(getattr(state, f'{other}_reset'), False)
        sampled = self.sampled_on[side]
        changed = list(state.changed)
        first = list(state.first)
        sync = list(state.sync)
        update = {}
        if own_reset[0]:
            registers = view[side]
            update[side] = registers
            before = self.source_bits(state, side, getattr(state, side))
            after = self.source_bits(state, side, registers)
            for index in range(len(changed)):
                if index in sampled:
                    sync[index] = first[index]
                    changed[index] = 0
                elif before[index] != after[index]:
                    changed[index] = 1
                else:
                    changed[index] = self.older(changed[index])
            link = self.write_link(state) if side == 'write' else self.read_link(state)
            update[f'{side}_used'] = link
            update[f'{side}_stale'] = getattr(state, f'{side}_stale') and link
            if side == 'read':
                update['read_settle'] = (1, state.read_settle[0])
            choices = [first_stage(bit, changed_before, self.clean) if index in sampled else (first[index],)
                       for index, (bit, changed_before) in enumerate(zip(before, state.changed))]
        else:
            for index in range(len(changed)):
                changed[index] = 0 if index in sampled else self.older(changed[index])
            choices = [(value,) for value in first]
            before = first

        base = state._replace(**update, changed=tuple(changed), sync=tuple(sync),
                              **{f'{other}_reset': other_reset})
        for reset, label in self.reset_steps(own_reset, side):
            for picked in product(*choices):
                text = label + ''.join(f', {self.source_names[index]} sampled at its old value {value}'
                                       for index, value in enumerate(picked) if len(choices[index]) > 1
                                       and value != before[index])
                following = base._replace(first=picked, **{f'{side}_reset': reset})
                yield side, text, self.scheduled(following, side)

    def reset_assertion(self, state, view, side):
        other = 'read' if side == 'write' else 'write'
        registers = view[f'{side} reset']
        before = self.source_bits(state, side, getattr(state, side))
        after = self.source_bits(state, side, registers)
        first = list(state.first)
        sync = list(state.sync)
        changed = list(state.changed)
        for index in range(len(changed)):
            if index in self.sampled_on[side]:
                first[index] = sync[index] = 0
            elif before[index] != after[index]:
                changed[index] = 2
        update = {side: registers, f'{side}_reset': IN_RESET, f'{side}_used': 0, f'{side}_stale': 0,
                  f'{other}_stale': getattr(state, f'{other}_stale') or getattr(state, f'{other}_used')}
        if side == 'read':
            update['read_settle'] = (0, 0)
        return 'reset', f'{side} reset asserted', state._replace(
            **update, first=tuple(first), sync=tuple(sync), changed=tuple(changed))


# Safety
def stale_link(model, state):
    if model.read_link(state) and state.write_stale:
        return 'the read side is linked before the write side cleared its pointer after the read reset'
    if model.write_link(state) and state.read_stale:
        return 'the write side is linked before the read side cleared its pointer after the write reset'
    return None


def flag_step(model, kind, state, following):
    if kind != 'read' or not state.read_reset[0]:
        return None
    step = (state.read, following.read)
    if step not in model.rules.steps:
        return model.rules.step_text.format(*(''.join(format(value, f'0{width}b') for value, (_, width)
                                                      in zip(flags, model.rules.read_registers)) for flags in step))
    return None


def unlinked(model, kind, state, following):
    if kind != 'reset' and model.linked(state) and not model.linked(following):
        return 'the link drops without a reset'
    return None


# Search
class Search:
    def __init__(self, model):
        self.model = model
        self.roots = dict(model.initial_states())
        self.parent = {state: None for state in self.roots}
        self.depth = {state: 0 for state in self.roots}
        self.edges = {}
        self.violations = {}
        self.transitions = 0

    def note(self, check, state, path_end):
        if check not in self.violations:
            self.violations[check] = (state, path_end)

    def explore(self):
        model = self.model
        queue = deque(self.roots)
        while queue:
            state = queue.popleft()
            message = stale_link(model, state)
            if message:
                self.note('fresh link', state, [(None, message)])
            ticks = []
            for kind, label, following in model.successors(state):
                self.transitions += 1
                for check, test in (('flag steps', flag_step(model, kind, state, following)),
                                    ('link holds', unlinked(model, kind, state, following))):
                    if test:
                        self.note(check, state, [(label, following), (None, test)])
                if kind != 'reset':
                    ticks.append((kind, label, following))
                if following not in self.parent:
                    self.parent[following] = (state, label)
                    self.depth[following] = self.depth[state] + 1
                    queue.append(following)
            self.edges[state] = ticks
            if len(self.parent) % 200000 == 0:
                print(f'  {len(self.parent)} states so far', flush=True)

    def path(self, state):
        rows = []
        while self.parent[state] is not None:
            previous, label = self.parent[state]
            rows.append((label, state))
            state = previous
        return [(self.roots[state], state)] + rows[::-1]


# Tarjan's algorithm without recursion
def strongly_connected(nodes, successors):
    index = {}
    low = {}
    stack = []
    on_stack = set()
    components = []
    counter = 0
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(successors(root)))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for *_, child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(successors(child))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                components.append(component)
    return components


def inner_path(start, goal, members, successors):
    if start == goal:
        return []
    parent = {start: None}
    queue = deque([start])
    while queue:
        node = queue.popleft()
        for kind, label, child in successors(node):
            if child in members and child not in parent:
                parent[child] = (node, label)
                if child == goal:
                    steps = []
                    while parent[child] is not None:
                        node, label = parent[child]
                        steps.append((label, child))
                        child = node
                    return steps[::-1]
                queue.append(child)
    raise Failure('no path inside a strongly connected component')


# Cycles through both clocks that avoid the linked states
def fair_cycles(search):
    model = search.model
    open_states = {state for state in search.edges
                   if state.write_reset[0] and state.read_reset[0] and not model.linked(state)}

    def successors(node):
        return [edge for edge in search.edges[node] if edge[2] in open_states]

    found = []
    components = strongly_connected(open_states, successors)
    for component in components:
        members = set(component)
        inner = {}
        for node in component:
            for kind, label, child in successors(node):
                if child in members:
                    inner.setdefault(kind, (node, label, child))
        if 'write' in inner and 'read' in inner:
            found.append((members, inner))
    return len(open_states), len(components), found, successors


def lasso(search, members, inner, successors):
    entry = min(members, key=search.depth.get)
    (write_from, write_label, write_to), (read_from, read_label, read_to) = inner['write'], inner['read']
    steps = (inner_path(entry, write_from, members, successors) + [(write_label, write_to)]
             + inner_path(write_to, read_from, members, successors) + [(read_label, read_to)]
             + inner_path(read_to, entry, members, successors))
    return search.path(entry), steps


# Report
def columns(rules):
    def bits(field, positions):
        return lambda state: ''.join(str(getattr(state, field)[index]) for index in positions)

    def register(side, position, width):
        return lambda state: format(getattr(state, side)[position], f'0{width}b')

    def channel(name):
        positions = sorted((index for index, channel in enumerate(rules.channels) if channel[0] == name),
                           key=lambda index: -(rules.channels[index][3] or 0))
        return name, lambda state: f'{bits("first", positions)(state)}>{bits("sync", positions)(state)}'

    sampled = {side: list(dict.fromkeys(name for name, clock, *_ in rules.channels if clock == side))
               for side in SIDES}
    return [
        ('write_reset_n', lambda state: state.write_reset[0]),
        *((name, register('write', position, width))
          for position, (name, width) in enumerate(rules.write_registers)),
        *(channel(name) for name in sampled['write']),
        ('read_reset_n', lambda state: state.read_reset[0]),
        ('read_settle', lambda state: f'{state.read_settle[1]}{state.read_settle[0]}'),
        *((name, register('read', position, width)) for position, (name, width) in enumerate(rules.read_registers)),
        *(channel(name) for name in sampled['read']),
    ]


def print_trace(rules, rows, indent='    '):
    table = columns(rules)
    width = max(len(label or '') for label, _ in rows) + 2
    print(indent + 'step  ' + 'event'.ljust(width) + '  '.join(name for name, _ in table), flush=True)
    number = 0
    for label, state in rows:
        if isinstance(state, str):
            print(f'{indent}      {state}')
            continue
        cells = '  '.join(str(value(state)).rjust(len(name)) for name, value in table)
        print(f'{indent}{number:>4}  {label.ljust(width)}{cells}', flush=True)
        number += 1


def describe(ratio, periods, clean, reset_edges):
    if periods:
        clocks = f'periods {periods[0]}:{periods[1]}'
    elif ratio:
        clocks = f'ratio {ratio}'
    else:
        clocks = 'any order'
    return f'{clocks}, {"clean" if clean else "either"} samples, resets of {reset_edges} edges'


def check(rules, blocks, ratio, periods, clean, reset_edges, traces=True):
    failures = []
    model = Model(rules, blocks, ratio, periods, clean, reset_edges)
    search = Search(model)
    started = time.monotonic()
    if periods:
        print(f'clocks: periods of {periods[0]} (write) and {periods[1]} (read) units, every phase', flush=True)
    elif ratio:
        print(f'clocks: any order with at most {ratio} edges of one clock in a row', flush=True)
    else:
        print('clocks: any order', flush=True)
    if clean:
        print('samples: every synchronizer takes the current input', flush=True)
    else:
        window = 'in the same time unit' if periods else 'since the last edge of the source clock'
        print(f'samples: a first stage may take either value of an input that changed {window}', flush=True)
    if reset_edges:
        print(f'resets: a reset input, once asserted, is held for at least {reset_edges} edges of each clock',
              flush=True)
    else:
        print('resets: a reset input may be released at once', flush=True)
    print('search: every order of resets and clock edges from power-up', flush=True)
    search.explore()
    print(f'search: {len(search.parent)} reachable states, {search.transitions} transitions '
          f'({time.monotonic() - started:.1f} s)', flush=True)
    if traces:
        print('traces show a synchronizer as first stage>output, and read_settle as in the RTL', flush=True)

    # safety
    for check_name in ('flag steps', 'fresh link', 'link holds'):
        if check_name not in search.violations:
            print(f'safety, {check_name}: PASS', flush=True)
            continue
        state, ending = search.violations[check_name]
        print(f'safety, {check_name}: FAIL, {ending[-1][1]}', flush=True)
        if traces:
            print_trace(rules, search.path(state) + [(label, item) for label, item in ending if label])
        failures.append(check_name)

    # linked states reachable by clock edges alone
    released = [state for state in search.edges if state.write_reset[0] and state.read_reset[0]]
    reverse = {}
    for state in released:
        for *_, following in search.edges[state]:
            reverse.setdefault(following, []).append(state)
    can_link = {state for state in released if model.linked(state)}
    queue = deque(can_link)
    while queue:
        for previous in reverse.get(queue.popleft(), ()):
            if previous not in can_link:
                can_link.add(previous)
                queue.append(previous)
    stuck = [state for state in released if state not in can_link]
    print(f'liveness: {len(released)} states with both resets released, '
          f'{sum(1 for state in released if model.linked(state))} of them linked', flush=True)
    if stuck:
        first = min(stuck, key=search.depth.get)
        print(f'liveness: FAIL, deadlock: {len(stuck)} reachable states can never reach a linked state',
              flush=True)
        if traces:
            print_trace(rules, search.path(first)
                        + [(None, 'no clock edge sequence from here reaches a linked state')])
        failures.append('deadlock')
    else:
        print('liveness: every released state can still reach a linked state', flush=True)

    # cycles that never link
    if periods:
        fairness = f'the clock periods are {periods[0]} and {periods[1]} units'
    elif ratio:
        fairness = f'neither clock ticks more than {ratio} times in a row'
    else:
        fairness = 'both clocks keep ticking'
    started = time.monotonic()
    nodes, components, found, successors = fair_cycles(search)
    print(f'liveness: {nodes} unlinked nodes in {components} components searched for cycles where '
          f'{fairness} ({time.monotonic() - started:.1f} s)', flush=True)
    livelocks = [item for item in found if any(node in can_link for node in item[0])]
    if found:
        print(f'liveness: FAIL, {len(found)} cycles never link, {len(livelocks)} of them outside the deadlocks',
              flush=True)
        failures.append('cycle')
        if traces and (livelocks or not stuck):
            members, inner = (livelocks or found)[0]
            prefix, loop = lasso(search, members, inner, successors)
            print_trace(rules, prefix + [(None, 'then, repeated forever:')] + loop)
    else:
        print(f'liveness: PASS, no cycle avoids the linked states while {fairness}', flush=True)
    return failures


def configurations(arguments, periods):
    if not arguments.matrix:
        return [(arguments.ratio, periods, arguments.clean_samples)]
    return [(ratio, clock_periods, clean) for ratio, clock_periods in MATRIX for clean in (False, True)]


def run_matrix(rules, blocks, runs, reset_edges, traces=True):
    results = []
    for ratio, periods, clean in runs:
        if len(runs) > 1:
            print(f'\n==== {describe(ratio, periods, clean, reset_edges)}', flush=True)
        started = time.monotonic()
        failures = check(rules, blocks, ratio, periods, clean, reset_edges, traces)
        results.append(((ratio, periods, clean), failures, time.monotonic() - started))
    if len(runs) > 1:
        print(f'\n{"clocks":<22}{"samples":<9}' + ''.join(f'{name:<12}' for name in CHECKS) + 'time', flush=True)
        for (ratio, periods, clean), failures, elapsed in results:
            clocks = describe(ratio, periods, clean, reset_edges).split(',')[0]
            cells = ''.join(f'{"FAIL" if name in failures else "pass":<12}' for name in CHECKS)
            print(f'{clocks:<22}{"clean" if clean else "either":<9}{cells}{elapsed:.1f} s', flush=True)
    return results


def each_drop(rules, blocks, runs, reset_edges):
    print('\n==== all rules', flush=True)
    base = {(run, name) for run, failures, _ in run_matrix(rules, blocks, runs, reset_edges, False)
            for name in failures}
    results = []
    for rule in rule_names(blocks):
        print(f'\n==== rule {rule} left out', flush=True)
        outcome = run_matrix(rules, drop_rule(blocks, rule), runs, reset_edges, False)
        added = sorted({name for run, failures, _ in outcome for name in failures if (run, name) not in base},
                       key=CHECKS.index)
        results.append((rule, added))

    # a rule is seen when leaving it out fails a check that passes with all rules
    print(f'\nwith all rules: {len(base)} failing checks over {len(runs)} clock and sample settings', flush=True)
    print(f'{"rule left out":<32} {"checks that newly fail":<48} result', flush=True)
    missed = [rule for rule, added in results if not added]
    for rule, added in results:
        print(f'{rule:<32} {", ".join(added) or "none":<48} {"seen" if added else "NOT SEEN"}', flush=True)
    print(f'link model: {len(results) - len(missed)} of {len(results)} left-out rules seen', flush=True)
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rules', choices=sorted(RULES), default='new')
    parser.add_argument('--rtl', help=f'RTL file that the rules are compared with (default {RTL_FILE} '
                                      'in the repository for the new rules, none for the old)')
    parser.add_argument('--drop', help='rule to leave out, a branch (write.withdraw), a case item (read.acked), '
                                       'its condition (read.acked:condition) or an assignment '
                                       '(write.lost:write_up)')
    parser.add_argument('--each-drop', action='store_true', help='check with each rule left out in turn')
    parser.add_argument('--ratio', type=int, default=0,
                        help='most edges of one clock in a row (default 0, no limit)')
    parser.add_argument('--periods', help='fixed write and read clock periods in whole time units (7:20), '
                                          'every phase tried, a change sampled in its own unit either way')
    parser.add_argument('--clean-samples', action='store_true',
                        help='synchronizers always sample the current input, never the value before a change')
    parser.add_argument('--reset-edges', type=int, default=RESET_EDGES,
                        help='edges of each clock that a reset input is held for at least '
                             f'(default {RESET_EDGES}, 0 for any length)')
    parser.add_argument('--matrix', action='store_true',
                        help='check any order, ratios 1 to 3 and six period pairs, each with either and clean '
                             'samples')
    arguments = parser.parse_args()
    periods = None
    if arguments.periods:
        match = re.fullmatch(r'([1-9]\d*):([1-9]\d*)', arguments.periods)
        if not match or arguments.ratio:
            parser.error('--periods takes two whole numbers (7:20), and excludes --ratio')
        periods = (int(match.group(1)), int(match.group(2)))
    if arguments.reset_edges < 0:
        parser.error('--reset-edges takes a count of 0 or more')
    if arguments.matrix and (periods or arguments.ratio or arguments.clean_samples):
        parser.error('--matrix sets the clocks and samples itself')

    rules = RULES[arguments.rules]
    blocks = rules.blocks
    rtl = arguments.rtl or (RTL_FILE if arguments.rules == 'new' else None)
    runs = configurations(arguments, periods)
    try:
        if rtl:
            print(f'link model: {rules.title} rules, as written in {rtl}', flush=True)
            compare_rtl(Path(arguments.rtl) if arguments.rtl else REPOSITORY / RTL_FILE, rules)
        else:
            print(f'link model: {rules.title} rules, not compared with an RTL file', flush=True)

        started = time.monotonic()
        if arguments.each_drop:
            status = each_drop(rules, blocks, runs, arguments.reset_edges)
            print(f'link model: sweep took {time.monotonic() - started:.1f} s', flush=True)
            return status
        if arguments.drop:
            blocks = drop_rule(blocks, arguments.drop)
            print(f'link model: rule {arguments.drop} left out', flush=True)

        results = run_matrix(rules, blocks, runs, arguments.reset_edges)
    except Failure as error:
        print(f'link model: ERROR, {error}', flush=True)
        return 2
    elapsed = time.monotonic() - started
    failed = [(run, failures) for run, failures, _ in results if failures]
    if failed:
        for (ratio, run_periods, clean), failures in failed:
            print(f'link model: FAIL ({", ".join(failures)}) with '
                  f'{describe(ratio, run_periods, clean, arguments.reset_edges)}', flush=True)
        print(f'link model: FAIL in {len(failed)} of {len(results)} runs, {elapsed:.1f} s', flush=True)
        return 1
    print(f'link model: PASS in {len(results)} of {len(results)} runs, {elapsed:.1f} s', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
