#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

RESULT_FIELDS = ['bench', 'run', 'seed', 'status', 'verdict', 'seconds', 'log']
SUMMARY_FIELDS = ['bench', 'run', 'seeds', 'passed', 'failed', 'listed']
KNOWN_FIELDS = ['bench', 'test', 'seed', 'cause']


class InputError(Exception):
    pass


def seed_range(text):
    first, _, last = text.partition('-')
    try:
        first = int(first)
        last = int(last) if last else first
    except ValueError:
        raise argparse.ArgumentTypeError(f'seeds are FIRST-LAST, not {text}')
    if first < 1 or last < first:
        raise argparse.ArgumentTypeError(f'seeds are FIRST-LAST with 1 <= FIRST <= LAST, not {text}')
    return range(first, last + 1)


# run list of a design, named without its seed
def design_runs(design_path, start_state):
    design = json.loads(Path(design_path).read_text())
    period = design['clocks'][0]['period_ns']
    runs = []
    for entry in design['bench']['plusargs']:
        words = [word for word in entry.split() if not word.startswith('+seed=')]
        random_start = start_state in words
        # a data file given as a plusarg names the run by its file name
        name_words = ['random_start' if word == start_state else re.sub(r'=.*/', '=', word.lstrip('+')) for word in words]
        name = '+'.join(word.removeprefix('test=') for word in name_words)
        runs.append({'name': name, 'words': words, 'random_start': random_start, 'period': period})
    names = [run['name'] for run in runs]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        raise InputError(f'{design_path}: runs that differ only in their seed: {" ".join(duplicates)}')
    return runs


def verdict_of(log_path, report_prefix):
    lines = [line.rstrip('\n') for line in open(log_path, errors='replace')]
    lines = [line for line in lines if line.strip() and not line.startswith(report_prefix)]
    return lines[-1].strip() if lines else ''


def run_one(job, timeout, report_prefix, root):
    log_path = job['log']
    start = time.monotonic()
    with open(log_path, 'w') as log:
        process = subprocess.Popen(job['command'], stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   cwd=root, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    verdict = verdict_of(log_path, report_prefix)
    if code is None:
        status = 'timeout'
        verdict = f'stopped after {timeout:g} s'
    elif verdict == 'BENCH PASS' and code == 0:
        status = 'pass'
    elif verdict.startswith('BENCH FAIL'):
        status = 'fail'
    elif code != 0:
        status = 'crash'
        verdict = f'exit {code}: {verdict}' if verdict else f'exit {code}'
    else:
        status = 'no verdict'
    return {'bench': job['bench'], 'run': job['run'], 'seed': job['seed'], 'status': status, 'verdict': verdict,
            'seconds': f'{seconds:.2f}', 'log': str(log_path)}


def command_run(args):
    root = Path.cwd()
    jobs = []
    for bench, executable, design in args.bench:
        if not os.access(executable, os.X_OK):
            raise InputError(f'bench {bench}: no executable {executable}')
        logs = Path(args.out) / bench / 'logs'
        logs.mkdir(parents=True, exist_ok=True)
        for run in design_runs(design, args.start_state):
            for seed in args.seeds:
                words = list(run['words']) + [f'+seed={seed}']
                if run['random_start']:
                    words.append(args.start_seed.format(seed=seed))
                words.append(f'+period_ns={run["period"]}')
                jobs.append({'bench': bench, 'run': run['name'], 'seed': seed, 'command': [executable] + words,
                             'log': logs / f'{run["name"]}.seed{seed}.log'})

    print(f'{len(jobs)} runs on {args.jobs} jobs, time-out {args.timeout:g} s a run', flush=True)
    start = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, job, args.timeout, args.report_prefix, root) for job in jobs]
        for future in as_completed(futures):
            result = future.result()
            results.append(result)
            if result['status'] != 'pass':
                print(f'{result["bench"]} {result["run"]} seed {result["seed"]}: '
                      + ', '.join(filter(None, (result['status'], result['verdict']))), flush=True)

    results.sort(key=lambda result: (result['bench'], result['run'], result['seed']))
    output = Path(args.out) / 'results.csv'
    with open(output, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=RESULT_FIELDS)
        writer.writeheader()
        writer.writerows(results)
    longest = max(results, key=lambda result: float(result['seconds']))
    failed = sum(result['status'] != 'pass' for result in results)
    print(f'{len(results)} runs in {time.monotonic() - start:.0f} s, {failed} failed; longest run '
          f'{longest["seconds"]} s ({longest["bench"]} {longest["run"]} seed {longest["seed"]}); results in {output}')
    return 0


def read_csv(path, fields):
    if not Path(path).is_file():
        raise InputError(f'no file {path}')
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle)
        missing = [field for field in fields if field not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f'{path}: no column {", ".join(missing)}')
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        try:
            row['seed'] = int(row['seed'])
        except (TypeError, ValueError):
            raise InputError(f'{path}:{number}: seed {row["seed"]!r} is not a number')
    return rows


def command_compare(args):
    results = []
    for path in args.results:
        results += read_csv(path, RESULT_FIELDS)
    if not results:
        raise InputError('no results to compare')
    known = read_csv(args.known, KNOWN_FIELDS)

    outcome = {}
    for result in results:
        key = (result['bench'], result['run'], result['seed'])
        if key in outcome:
            raise InputError(f'{key[0]} {key[1]} seed {key[2]} has two results')
        outcome[key] = result

    listed = {}
    problems = []
    for number, row in enumerate(known, start=2):
        key = (row['bench'], row['test'], row['seed'])
        if key in listed:
            problems.append(f'listed twice: {key[0]} {key[1]} seed {key[2]} ({args.known}:{number})')
        if not row['cause'].strip():
            problems.append(f'listed with no cause: {key[0]} {key[1]} seed {key[2]} ({args.known}:{number})')
        listed[key] = row

    runs = sorted({(bench, run) for bench, run, _ in outcome})
    seeds_of = {run: sorted(seed for bench, name, seed in outcome if (bench, name) == run) for run in runs}
    benches = {bench for bench, _ in runs}
    not_swept = 0
    for key in sorted(listed):
        if key[0] not in benches or ((key[0], key[1]) in seeds_of and key not in outcome):
            not_swept += 1
        elif (key[0], key[1]) not in seeds_of:
            problems.append(f'listed run not in the run list: {key[0]} {key[1]} seed {key[2]}')

    unlisted = []
    passed = []
    for key in sorted(outcome):
        result = outcome[key]
        if result['status'] != 'pass' and key not in listed:
            outcome_text = ', '.join(filter(None, (result['status'], result['verdict'])))
            unlisted.append(f'unlisted failure: {key[0]} {key[1]} seed {key[2]}: {outcome_text} ({result["log"]})')
        if result['status'] == 'pass' and key in listed:
            passed.append(f'listed failure passed: {key[0]} {key[1]} seed {key[2]} (listed cause: {listed[key]["cause"]})')

    summary = []
    for bench, run in runs:
        seeds = seeds_of[(bench, run)]
        statuses = [outcome[(bench, run, seed)]['status'] for seed in seeds]
        summary.append({'bench': bench, 'run': run, 'seeds': f'{seeds[0]}-{seeds[-1]}' if len(seeds) > 1 else str(seeds[0]),
                        'passed': statuses.count('pass'), 'failed': len(statuses) - statuses.count('pass'),
                        'listed': sum(1 for seed in seeds if (bench, run, seed) in listed)})
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        with open(args.summary, 'w', newline='') as handle:
            writer = csv.DictWriter(handle, fieldnames=SUMMARY_FIELDS)
            writer.writeheader()
            writer.writerows(summary)

    widths = {field: max(len(field), *(len(str(row[field])) for row in summary)) for field in SUMMARY_FIELDS}
    print('  '.join(field.ljust(widths[field]) for field in SUMMARY_FIELDS).rstrip())
    for row in summary:
        print('  '.join(str(row[field]).ljust(widths[field]) for field in SUMMARY_FIELDS).rstrip())

    for line in problems + unlisted + passed:
        print(line)
    if problems or unlisted or passed:
        print(f'seed sweep differs from the known failures: {len(unlisted)} unlisted failures, '
              f'{len(passed)} listed failures passed, {len(problems)} faults in the list')
        return 1
    print(f'seed sweep matches the known failures: {len(results)} runs, {len(listed) - not_swept} listed failures'
          + (f', {not_swept} listed outside this sweep' if not_swept else ''))
    return 0


def bench_argument(text):
    parts = text.split(',')
    if len(parts) != 3:
        raise argparse.ArgumentTypeError(f'a bench is NAME,EXECUTABLE,DESIGN, not {text}')
    return parts


def main():
    parser = argparse.ArgumentParser(description='Runs each bench run over many seeds and compares the outcome '
                                                 'with a list of known failures.')
    commands = parser.add_subparsers(dest='command', required=True)

    run = commands.add_parser('run', help='run every run of each bench over the seeds')
    run.add_argument('--bench', type=bench_argument, action='append', required=True, metavar='NAME,EXECUTABLE,DESIGN')
    run.add_argument('--seeds', type=seed_range, default=range(1, 31), metavar='FIRST-LAST')
    run.add_argument('--jobs', type=int, default=8)
    run.add_argument('--timeout', type=float, required=True, help='seconds a run')
    run.add_argument('--start-state', required=True, help='plusarg of a run that starts from random state')
    run.add_argument('--start-seed', required=True, help='plusarg that seeds that state, with {seed}')
    run.add_argument('--report-prefix', required=True, help='start of the lines of the simulator\'s own report')
    run.add_argument('--out', required=True)

    compare = commands.add_parser('compare', help='compare results with the known failures')
    compare.add_argument('--results', action='append', required=True)
    compare.add_argument('--known', required=True)
    compare.add_argument('--summary')

    args = parser.parse_args()
    try:
        if args.command == 'run':
            if '{seed}' not in args.start_seed:
                raise InputError(f'--start-seed {shlex.quote(args.start_seed)} has no {{seed}}')
            return command_run(args)
        return command_compare(args)
    except (InputError, json.JSONDecodeError, KeyError) as error:
        print(f'seed sweep: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
