#!/bin/sh
# builds copies of the model with one planted bug each; every copy must fail its unit tests
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model/planted
status=0

plant() {
  name=$1
  file=$2
  pattern=$3
  replacement=$4
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp "$root"/model/*.h "$root"/model/*.cpp "$work/$name/"
  sed -i "s/$pattern/$replacement/" "$work/$name/$file"
  if cmp -s "$root/model/$file" "$work/$name/$file"; then
    echo "$name: pattern not found in $file, the bug was not planted"
    status=1
    return
  fi
  sources=$(ls "$work/$name"/*.cpp | grep -v '/run.cpp$')
  if ! g++ -std=c++17 -O2 -I"$work/$name" $sources -o "$work/$name/test" 2> "$work/$name/build.log"; then
    echo "$name: does not build, see $work/$name/build.log"
    status=1
    return
  fi
  (cd "$root" && "$work/$name/test" tests/cases/model/vectors.txt > "$work/$name/test.log" 2>&1)
  result=$?
  summary=$(tail -n 1 "$work/$name/test.log")
  case "$summary" in
    *passed*) ;;
    *) summary="exit status $result, no summary line" ;;
  esac
  if [ $result -eq 0 ]; then
    echo "$name: NOT caught ($summary)"
    status=1
  else
    echo "$name: caught ($summary)"
  fi
}

# crc-16 preset of the credit word
plant crc16_preset codec.cpp 'uint16_t crc = 0xFFFF;' 'uint16_t crc = 0xFFFE;'
# hsiao check bits taken from the wrong width
plant secded_width codec.cpp 'find(64), data)' 'find(48), data)'
# last flag of the chunk header one bit too high
plant chunk_last codec.cpp 'uint64_t(chunk.last) << 59' 'uint64_t(chunk.last) << 60'
# ack frees a tag without comparing the sequence number
plant ack_sequence nic.cpp 'entry.sequence != header.sequence ||' ''
# ack frees a tag that is not outstanding (the late ACK of DR-01)
plant ack_state nic.cpp 'if (!entry.outstanding || entry.destination' 'if (entry.destination'
# receive window marks without checking for duplicates
plant window_duplicate world.cpp 'return marks_\[sequence % size_\] ? duplicate : fresh;' 'return fresh;'
# pairs start at INCARNATION rather than one above it
plant pairs_at_register nic.cpp 'uint8_t first = raise_incarnation(incarnation_register_, 0);' 'uint8_t first = incarnation_register_;'
# INCARNATION does not follow a raise of a pair
plant register_follow nic.cpp 'if (incarnation_later(session.transmit, incarnation_register_)) incarnation_register_ = session.transmit;' ''
# a farm node reboots above its register only, not above the sessions that its pair was raised to
plant farm_register_follow farm.cpp 'if (incarnation_later(session.transmit, register_incarnation_)) register_incarnation_ = session.transmit;' ''
# after a restart the farm repeats its ASSIGNs from the newest event only, not from the oldest one a link holds
plant oldest_held world.cpp 'int64_t open = config.external_nic ? scoreboard.oldest_held(link) : -1;' 'int64_t open = -1;'

exit $status
