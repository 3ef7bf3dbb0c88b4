import argparse
import glob
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys

ASSIGNMENT = re.compile(r'^\s*(?:(?:export|override)\s+)*([A-Za-z0-9_]+)\s*(?:\?=|::=|:=|\+=|!=|=)')
REFERENCE = re.compile(r'\$::env\(([A-Z0-9_]+)\)/([A-Za-z0-9_.-]+)(?![\w$.-])')
ABSOLUTE_SOURCE = re.compile(r'\bsource\s+(/[A-Za-z0-9_./-]+\.tcl)\b')
WORD = re.compile(r'[A-Za-z0-9_]+')


def fail(stamp, message):
    print(f'stage {stamp}: {message}', file=sys.stderr)
    sys.exit(1)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    # A GDS file carries the time it was written in each library and structure header, so those
    # dates are left out: a layout written again unchanged keeps its digest.
    with open(path, 'rb') as file:
        data = bytearray(file.read())
    if data[2:3] != b'\x00':
        return hashlib.sha256(data).hexdigest()
    header = struct.Struct('>HB').unpack_from
    position, end = 0, len(data) - 4
    while position <= end:
        length, kind = header(data, position)
        if length < 4:
            break
        if kind in (0x01, 0x05):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x04:
            break
    return hashlib.sha256(data).hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def words(paths):
    found = set()
    for path in paths:
        with open(path, errors='replace') as file:
            found.update(WORD.findall(file.read()))
    return found


def config_values(stamp, config):
    # Each setting the config assigns, expanded as the flow sees it: the environment serves ?=, and
    # make's command-line variables, which follow a lone -- in MAKEFLAGS, override.
    with open(config) as file:
        names = []
        for line in file.read().replace('\\\n', ' ').splitlines():
            match = ASSIGNMENT.match(line)
            if match and match.group(1) not in names:
                names.append(match.group(1))
    env = {key: value for key, value in os.environ.items() if key not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL')}
    flags = f" {os.environ.get('MAKEFLAGS', '')} "
    if ' -- ' in flags:
        env['MAKEFLAGS'] = '-- ' + flags.split(' -- ', 1)[1].strip()
    program = ''.join(f'$(info {name}=$({name}))' for name in names)
    result = subprocess.run(['make', '-s', '--no-print-directory', '-f', config, '--eval',
                             f'config-values: ; @:{program}', 'config-values'],
                            capture_output=True, text=True, env=env)
    if result.returncode != 0:
        fail(stamp, f'cannot read {config}: {result.stderr.strip()}')
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition('=')
        values[name] = ' '.join(value.split())
    if set(values) != set(names):
        fail(stamp, f'cannot read every setting of {config}')
    return values


def hook_files(stamp, values, names):
    # the hooks that a stage's settings name, and every script or absolute path that they source or
    # run through a setting that names a folder, such as TOP_SCRIPTS
    found, pending = [], [values[name] for name in names if values.get(name)]
    while pending:
        path = os.path.abspath(pending.pop(0))
        if path in found:
            continue
        if not os.path.isfile(path):
            fail(stamp, f'missing hook {path}')
        found.append(path)
        with open(path, errors='replace') as file:
            text = file.read()
        for name, file_name in REFERENCE.findall(text):
            folder = values.get(name, '')
            if folder and os.path.isdir(folder):
                pending.append(os.path.join(folder, file_name))
        pending += ABSOLUTE_SOURCE.findall(text)
    return found


def flow_words(values):
    flow = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    platform = os.path.join(flow, 'platforms', values.get('PLATFORM', ''))
    paths = [os.path.join(flow, 'Makefile')]
    for pattern in ('scripts/**/*', 'util/**/*'):
        paths += glob.glob(os.path.join(flow, pattern), recursive=True)
    paths += glob.glob(os.path.join(platform, '*.mk')) + glob.glob(os.path.join(platform, '*.tcl'))
    return words(path for path in paths if os.path.isfile(path))


def stage_settings(stamp, args, values):
    # A setting goes with the first stage whose hooks name it. One that the flow itself names, that
    # a file of every stage (the SDC) names, or that no hook names, goes with the first stage.
    stages = [entry.partition('=') for entry in args.stages]
    names = [name for name, _, _ in stages]
    if args.stage not in names:
        fail(stamp, f'no stage {args.stage} in --stages')
    known = {hook for _, _, hooks in stages for hook in hooks.split(',') if hook}
    unknown = sorted(name for name in values if name.endswith('_TCL') and name not in known)
    if unknown:
        config = os.path.relpath(args.config, args.root)
        fail(stamp, f'{", ".join(unknown)} in {config} is the hook of no stage')

    own_files, first = [], {word: names[0] for word in words(args.every_stage)}
    for name, _, hooks in stages:
        files = hook_files(stamp, values, [hook for hook in hooks.split(',') if hook])
        if name == args.stage:
            own_files = files
        for word in words(files):
            first.setdefault(word, name)
    flow = flow_words(values)
    settings = {}
    for name, value in values.items():
        stage = names[0] if name in flow else first.get(name, names[0])
        if stage == args.stage:
            settings[name] = value.replace(args.root + '/', '').replace(args.root, '.')
    return own_files, settings


def manifest(args, stamp):
    entries = {}

    def add_file(path):
        name = os.path.relpath(path, args.root) if os.path.abspath(path).startswith(args.root + '/') else path
        if os.path.isfile(path):
            entries[f'file {name}'] = gds_digest(path) if path.endswith('.gds') else file_digest(path)
        elif args.dry_run:
            print(f'stage {stamp}: missing input {name} (dry run)')
            entries[f'file {name}'] = 'missing'
        else:
            fail(stamp, f'missing input {name}')

    if args.after:
        if os.path.isfile(args.after):
            entries[f'after {os.path.basename(args.after)}'] = file_digest(args.after)
        elif not args.dry_run:
            fail(stamp, f'no stamp {args.after} before it')
    for path in args.file:
        add_file(path)
    if args.config:
        if not os.path.isfile(args.config):
            fail(stamp, f'missing config {args.config}')
        files, settings = stage_settings(stamp, args, config_values(stamp, args.config))
        for path in files:
            add_file(path)
        for name, value in settings.items():
            entries[f'setting {name}'] = text_digest(value)
    for value in args.value:
        name, _, text = value.partition('=')
        entries[f'value {name}'] = text_digest(text)
    return entries


def read_manifest(path):
    entries = {}
    if os.path.isfile(path):
        with open(path) as file:
            for line in file:
                digest, _, key = line.rstrip('\n').partition(' ')
                if key:
                    entries[key] = digest
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('stamp')
    parser.add_argument('--root', default=os.getcwd())
    parser.add_argument('--config')
    parser.add_argument('--stages', nargs='*', default=[])
    parser.add_argument('--stage')
    parser.add_argument('--every-stage', nargs='*', default=[])
    parser.add_argument('--after')
    parser.add_argument('--file', nargs='*', default=[])
    parser.add_argument('--value', nargs='*', default=[])
    parser.add_argument('--remove', nargs='*', default=[])
    parser.add_argument('--adopt', action='store_true')
    parser.add_argument('--dry-run', action='store_true')
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)

    stamp = os.path.relpath(args.stamp, args.root)
    new = manifest(args, stamp)
    old = read_manifest(args.stamp)
    if new == old:
        return

    changed = sorted(key for key in new.keys() | old.keys() if new.get(key) != old.get(key))
    targets = sorted({path for pattern in args.remove for path in glob.glob(pattern)})
    if not old and args.adopt:
        action = f'results kept ({len(targets)} present)'
        targets = []
    elif not old:
        action = f'no record of its inputs, {len(targets)} results removed'
    else:
        shown = ', '.join(key.split(' ', 1)[1] for key in changed[:6])
        more = f' and {len(changed) - 6} more' if len(changed) > 6 else ''
        action = f'{shown}{more} changed, {len(targets)} results removed'
    if args.dry_run:
        print(f'stage {stamp}: {action} (dry run, nothing removed)')
        return
    print(f'stage {stamp}: {action}', flush=True)

    for path in targets:
        if os.path.isdir(path) and not os.path.islink(path):
            shutil.rmtree(path)
        else:
            os.remove(path)
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp + '.new', 'w') as file:
        for key, digest in new.items():
            file.write(f'{digest} {key}\n')
    os.replace(args.stamp + '.new', args.stamp)


if __name__ == '__main__':
    main()
