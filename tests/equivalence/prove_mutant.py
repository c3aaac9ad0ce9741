#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir))
HERE = os.path.join(ROOT, 'tests', 'equivalence')
CLOCK_GATE_MODEL = os.path.join(ROOT, 'tb', 'models', 'icg_cell.v')

LANE_FILES = ['mxu_clock_gate.v', 'mxu_fp8_decode.v', 'mxu_carry_save.v', 'mxu_leading_zeros.v',
              'mxu_lane_normalize.v', 'mxu_lane.v']
TILE_FILES = LANE_FILES + ['mxu_tile.v', 'mxu_control_launch.v']

# Stage registers that lane_masked.v compares under their flags
LANE_STAGES = ['l1_nan', 'l1_infinity', 'l1_accumulator_significand', 'l1_accumulator_sign',
               'l1_accumulator_distance', 'l1_distances', 'l1_top_max',
               'l2_nan', 'l2_infinity', 'l2_sum_d', 'l2_carry_d', 'l2_sum_e', 'l2_carry_e', 'l2_signs',
               'l2_exponent_base',
               'l3_nan', 'l3_infinity', 'l3_magnitude', 'l3_leading_zeros', 'l3_zero', 'l3_negative',
               'l3_exponent_base']

# Where the mutant is judged: top module, RTL files, wrapper around each
# copy, and a comparison of the two copies in place of the plain miter
CONTEXTS = {
    'lane': ('mxu_lane', LANE_FILES, None, 'lane_masked.v'),
    'tile': ('mxu_tile', TILE_FILES, None, None),
    'launched': ('mxu_tile_launched', TILE_FILES, 'tile_launched.v', None),
}

# Name: file, text of the design, text of the mutant, usual context
MUTANTS = {
    'accumulator_live': (
        'mxu_lane.v',
        'wire         accumulator_live = ~p2_first & |accumulator_exponent & ~accumulator_special;',
        "wire         accumulator_live = ~p2_first & |accumulator_exponent & ~1'b0;",
        'lane'),
    'write_enable': (
        'mxu_lane.v',
        'wire write_enable = go & ~reset & ~l3_idle;',
        "wire write_enable = go & 1'b1 & ~l3_idle;",
        'launched'),
    'drain_enable': (
        'mxu_tile.v',
        '.enable      (drain_load & ~t0_reset),',
        ".enable      (drain_load & 1'b1),",
        'launched'),
    'leading_zeros': (
        'mxu_leading_zeros.v',
        "count = {2'd3, byte_count[0]};",
        "count = {2'd3, byte_count[0] ^ {2'd0, ~|value[7:2]}};",
        'lane'),
}


def mutate(name, folder):
    path, design_text, mutant_text, _ = MUTANTS[name]
    os.makedirs(folder, exist_ok=True)
    for file in TILE_FILES:
        shutil.copy(os.path.join(ROOT, 'rtl', file), folder)
    with open(os.path.join(folder, path)) as handle:
        text = handle.read()
    if text.count(design_text) != 1:
        raise RuntimeError('%s: the text to mutate is not in rtl/%s exactly once' % (name, path))
    with open(os.path.join(folder, path), 'w') as handle:
        handle.write(text.replace(design_text, mutant_text))


def side_script(folder, files, wrapper, top, name, expose):
    sources = [CLOCK_GATE_MODEL] + [os.path.join(folder, file) for file in files]
    if wrapper:
        sources.append(os.path.join(HERE, wrapper))
    lines = ['read_verilog -sv ' + ' '.join(sources),
             'hierarchy -top ' + top,
             'proc',
             'flatten',
             'formalff -declockgate']
    if expose:
        lines.append('expose ' + ' '.join('w:' + wire for wire in LANE_STAGES))
    lines += ['rename %s %s' % (top, name), 'design -stash ' + name]
    return lines


def miter_script(mutant_folder, context, aiger):
    top, files, wrapper, comparison = CONTEXTS[context]
    gold, mutant = ('lane_gold', 'lane_mutant') if comparison else ('gold', 'mutant')
    lines = side_script(os.path.join(ROOT, 'rtl'), files, wrapper, top, gold, bool(comparison))
    lines += side_script(mutant_folder, files, wrapper, top, mutant, bool(comparison))
    lines += ['design -copy-from %s -as %s %s' % (gold, gold, gold),
              'design -copy-from %s -as %s %s' % (mutant, mutant, mutant)]
    if comparison:
        lines += ['read_verilog -sv ' + os.path.join(HERE, comparison),
                  'hierarchy -top ' + os.path.splitext(comparison)[0], 'proc', 'flatten']
    else:
        lines += ['miter -equiv -flatten gold mutant miter', 'hierarchy -top miter']

    # One clock from a start of zeros, as gates and flops
    lines += ['formalff -clk2ff',
              'setundef -init -zero',
              'opt -fast',
              'techmap',
              'opt -fast',
              'abc -g AND',
              'opt_clean',
              'write_aiger -zinit ' + aiger]
    return '\n'.join(lines) + '\n'


def main(argv=None):
    parser = argparse.ArgumentParser(description='Prove a mutant of the RTL equal to the design')
    parser.add_argument('mutant', choices=sorted(MUTANTS))
    parser.add_argument('--context', choices=sorted(CONTEXTS), help='default: the mutant\'s own')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'equivalence'))
    parser.add_argument('--seconds', type=int, default=900)
    arguments = parser.parse_args(argv)

    context = arguments.context or MUTANTS[arguments.mutant][3]
    folder = os.path.join(os.path.abspath(arguments.out), '%s-%s' % (arguments.mutant, context))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        mutate(arguments.mutant, os.path.join(folder, 'rtl'))
    except RuntimeError as error:
        print(error)
        return 2
    with open(os.path.join(folder, 'miter.ys'), 'w') as handle:
        handle.write(miter_script(os.path.join(folder, 'rtl'), context, os.path.join(folder, 'miter.aig')))

    start = time.time()
    with open(os.path.join(folder, 'yosys.log'), 'w') as log:
        built = subprocess.run(['yosys', '-q', '-s', os.path.join(folder, 'miter.ys')], stdout=log,
                               stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print('%s in %s: miter not built, see %s/yosys.log' % (arguments.mutant, context, folder))
        return 2

    # Signal correspondence, then the combined engines of dprove
    commands = 'read_aiger %s; strash; &get; &scorr; &put; dprove' % os.path.join(folder, 'miter.aig')
    try:
        proof = subprocess.run(['yosys-abc', '-c', commands], capture_output=True, text=True,
                               timeout=arguments.seconds)
        output = proof.stdout + proof.stderr
    except subprocess.TimeoutExpired:
        output = 'timed out after %d s\n' % arguments.seconds
    with open(os.path.join(folder, 'proof.log'), 'w') as log:
        log.write(output)

    seconds = time.time() - start
    if 'Networks are equivalent' in output:
        verdict, status = 'equivalent', 0
    elif 'not equivalent' in output.lower() or 'was asserted in frame' in output:
        verdict, status = 'differs', 1
    else:
        verdict, status = 'undecided', 2
    print('%s in %s: %s, %.0f s (%s/proof.log)' % (arguments.mutant, context, verdict, seconds, folder))
    return status


if __name__ == '__main__':
    sys.exit(main())
