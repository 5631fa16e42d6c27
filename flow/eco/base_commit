377f70e
