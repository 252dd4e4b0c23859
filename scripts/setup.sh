#!/usr/bin/env bash
# Debian and Python packages that the checks and make pictures use
set -euo pipefail

export DEBIAN_FRONTEND=noninteractive
apt-get update -qq
apt-get install -y -qq make rsync xvfb python3-pip pngquant > /dev/null
python3 -m pip install --quiet pytest numpy
