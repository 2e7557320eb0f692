#!/bin/sh
cd "$(dirname "$0")/.." && exec python3 model/test_model.py
