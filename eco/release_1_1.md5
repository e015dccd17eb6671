c59abcf3dd31c8baaaa3078d755a627f
