#!/usr/bin/env python3
"""Sets or clears one row of the pending list (signoff/pending)."""

import argparse
import os
import sys
import tempfile

DEFAULT_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'signoff', 'pending')


def read_rows(path):
    if not os.path.exists(path):
        return []
    with open(path) as file:
        return file.read().splitlines()


def row_key(row):
    words = row.split(None, 1)
    return words[0] if words else ''


def write_rows(path, rows):
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix='.pending.')
    with os.fdopen(handle, 'w') as file:
        file.write(''.join(row + '\n' for row in rows))
    os.replace(temporary, path)


def set_row(path, key, text):
    text = ' '.join(text.split())
    row = '%s  %s' % (key, text)
    rows = read_rows(path)
    if any(row_key(old) == key for old in rows):
        rows = [row if row_key(old) == key else old for old in rows]
    else:
        rows.append(row)
    write_rows(path, rows)


def clear_row(path, key):
    rows = read_rows(path)
    kept = [old for old in rows if row_key(old) != key]
    if kept != rows:
        write_rows(path, kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--file', default=os.environ.get('PENDING', DEFAULT_FILE),
                        help='pending list to change (default signoff/pending, or $PENDING)')
    commands = parser.add_subparsers(dest='command', required=True)
    setting = commands.add_parser('set', help='write or replace the row of KEY')
    setting.add_argument('key')
    setting.add_argument('text')
    clearing = commands.add_parser('clear', help='remove the row of KEY')
    clearing.add_argument('key')
    options = parser.parse_args()

    # Keys with a colon belong to the sign-off command.
    if ':' in options.key or not options.key or any(c.isspace() for c in options.key):
        parser.error('key %r must be one word without a colon' % options.key)

    if options.command == 'set':
        if not options.text.strip():
            parser.error('a row needs its figure')
        set_row(options.file, options.key, options.text)
    else:
        clear_row(options.file, options.key)
    return 0


if __name__ == '__main__':
    sys.exit(main())
