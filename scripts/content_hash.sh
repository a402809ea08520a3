#!/bin/bash
# Hash over the named files' contents and the settings on standard input

{
  for file in "$@"; do
    printf '%s ' "$file"
    sha256sum < "$file" || echo missing
  done
  cat
} | sha256sum | cut -d ' ' -f 1
