# Chain 5 of the placement's chain report with its first and last flop swapped
s/^| 5 | \([^|]*\) | \([^|]*\) | \([^|]*\) | \([^|]*\) |$/| 5 | \1 | \2 | \4 | \3 |/
