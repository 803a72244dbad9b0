#!/bin/bash
# Self-test of the make order check
# The check must pass on the project's Makefile and fail on two copies of
# it written here: one whose top sign-off target lacks the partition's
# sign-off among its prerequisites, and one whose partition sign-off lacks
# the partition's layout. A copy that the edit leaves unchanged fails the
# self-test, so it can't pass on an edit that no longer applies.
set -u
python="${PYTHON:-python3}"
cd "$(dirname "$0")/.."
work=build/make_order
mkdir -p "$work"
failed=0

# $(1) name, $(2) sed program, applied to the Makefile
mutate() {
  sed -e "$2" Makefile > "$work/$1.mk"
  if cmp -s Makefile "$work/$1.mk"; then
    echo "make-order selftest: FAIL: the edit $1 changed nothing"
    failed=1
    return
  fi
  if "$python" scripts/check_make_order.py "$work/$1.mk" > "$work/$1.log" 2>&1; then
    echo "make-order selftest: FAIL: the check passed on $1"
    failed=1
  else
    echo "make-order selftest: $1 fails as it should:"
    grep "FAIL" "$work/$1.log"
  fi
}

if "$python" scripts/check_make_order.py Makefile > "$work/project.log" 2>&1; then
  echo "make-order selftest: the project's Makefile passes"
else
  echo "make-order selftest: FAIL: the project's Makefile fails"
  cat "$work/project.log"
  failed=1
fi
mutate top_without_head_signoff '/^signoff-top:/s/ \$(HEAD_SIGNOFF)//'
mutate head_signoff_without_layout 's/^HEAD_SIGNOFF_INPUTS := \$(HEAD_FINAL) \$(HEAD_ECO)\/results\/6_final.gds /HEAD_SIGNOFF_INPUTS := /'

if [ "$failed" -ne 0 ]; then
  echo "make-order selftest: FAIL"
  exit 1
fi
echo "make-order selftest: pass"
