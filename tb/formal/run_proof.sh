#!/bin/sh
# ============================================================================
# run_proof.sh : one detector proof in its own folder
# ============================================================================
# Usage: run_proof.sh PROOF FOLDER EXPECT BASE [FAULT]
# EXPECT is PASS or FAIL. BASE is the revision of the previous unit. FAULT is a
# sed expression applied to the copy of the unit under proof.
set -eu

proof=$1
folder=$2
expect=$3
base=$4
fault=${5:-}
formal=$(dirname "$0")

case $proof in
  reader)
    unit=detector_reader
    rtl="rtl/detector/detector_pkg.sv"
    bench="reader_miter.sv" ;;
  accumulator)
    unit=detector_accumulator
    rtl="rtl/detector/detector_pkg.sv rtl/detector/detector_fifo.sv rtl/detector/detector_ram_fifo.sv"
    bench="accumulator_miter.sv fft_cut.sv" ;;
  writer)
    unit=detector_writer
    rtl="rtl/common/olr_pkg.sv rtl/detector/detector_pkg.sv rtl/detector/detector_fifo.sv rtl/common/register_copy.sv"
    bench="writer_queue.sv" ;;
  *)
    echo "run_proof: unknown proof $proof" >&2
    exit 1 ;;
esac

rm -rf "$folder"
mkdir -p "$folder"
cp $rtl "$folder"/
for file in $bench $proof.sby; do cp "$formal/$file" "$folder"/; done

# Unit under proof, with the planted fault if one is given
cp rtl/detector/$unit.sv "$folder"/
if [ -n "$fault" ]; then
  sed -i -e "$fault" "$folder/$unit.sv"
  if cmp -s rtl/detector/$unit.sv "$folder/$unit.sv"; then
    echo "run_proof: fault '$fault' does not apply to $unit" >&2
    exit 1
  fi
  diff rtl/detector/$unit.sv "$folder/$unit.sv" || true
fi

# Previous revision under its own module name
if [ "$proof" != writer ]; then
  git show "$base:rtl/detector/$unit.sv" \
    | sed "s/^module $unit\$/module ${unit}_base/" > "$folder/${unit}_base.sv"
  grep -q "^module ${unit}_base\$" "$folder/${unit}_base.sv"
fi

cd "$folder"
sby -f $proof.sby > sby.log 2>&1 || true
grep -E "summary|DONE" sby.log || true

status=$(cut -d' ' -f1 $proof/status 2>/dev/null || echo ERROR)
echo "run_proof: $proof $status, expected $expect"
[ "$status" = "$expect" ]
