# An endpoint far east of the die
2s/^\([^,]*\),[^,]*,/\1,5000.0,/
