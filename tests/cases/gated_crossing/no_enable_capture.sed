# Drops the rule that captures clock-gate enables like data pins
/^# A clock gate's enable is captured like a data pin/,/^}$/d
