# The records of a cycle are ranked from the newest lane, so two records of
# one cycle land in the window in the wrong order
/Place of each lane/,/^  end/s/for (int l = 0; l < 4; l++)/for (int l = 3; l >= 0; l--)/
