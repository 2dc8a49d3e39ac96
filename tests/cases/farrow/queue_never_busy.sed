# The lane keeps reading while the Farrow's input queue fills, so an overloaded lane pushes
# samples onto a full queue.
/^    busy = (queue_count >= 3'd2);$/s/(queue_count >= 3'd2)/1'b0/
